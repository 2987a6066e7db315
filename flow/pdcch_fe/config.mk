# Antenna front end, hardened and placed four times

export DESIGN_NAME = pdcch_fe
export DESIGN_NICKNAME = pdcch_fe
include $(FLOW_DIR)/common.mk

# Floorplan
# The height is fixed so that two rows of front ends, the spine and the
# southern strip fill the top's 216 um with whole cell rows (302 rows of
# 0.27 um); the width follows the area. At 64.8 um high the front end grew
# only in width, and the die reached 3.2 to 1.
export CORE_UTILIZATION = 0.54
export DIE_HEIGHT = 81.54
export CORE_MARGIN = 0.54
export PIN_CHANNEL = 10.8
export SRAM_PAIR_CENTRES = 0.30 0.70

# Pins and layers
export PIN_ORDER = $(FLOW_DIR)/pdcch_fe/pins.txt
export MAX_ROUTING_LAYER = M6
export PDN_TOP_LAYER = M6

# Feed-through
# Each bit gets a fixed chain of five buffers: the port buffers at both
# edges, one west of the first SRAM pair, one between the pairs and one east
# of the second. No wire is then longer than about 62 um, and no repeater
# stands beside an SRAM (the pairs span 17 to 43% and 57 to 83% of the
# width). The chain is SLVT because the flow's Vt swaps leave
# dont_touch cells alone.
export FEED_THROUGH = thru_in_ thru_out_
export FEED_THROUGH_COLUMNS = 0.005 0.15 0.50 0.85 0.995
export FEED_THROUGH_BUFFER = BUFx6f_ASAP7_75t_SL

# Over the SRAMs, which block M1 to M4, only M6 runs east and west. At the
# common adjustment the global router counted 451 of its 564 free tracks
# there and sent the upper feed-through bits round the south of the SRAMs.
export GLOBAL_ROUTE_ADJUSTMENTS = M6 0.0

# Clock tree
# Registers of a leaf that see more than 50 ps of clock slew at SS after the
# trial route get a buffer of their own. Sign-off allows 60 ps at the typical
# corner, which reads 6 to 10% below SS, but the routed leaves read more
# than the trial route: with 60 ps here, fe-21's sign-off found eight pins
# at 65.7 ps at TT, where the tree stage had found none over 60 ps at SS.
export CTS_PIN_SLEW = 50
# The registers that capture the RE streams and the spine's inputs are
# balanced to 15 ps before the other registers, so that they sit a little
# before the mean arrival that the input delays count from. With the RE
# streams alone, balancing delayed the configuration registers' gates to the
# common target, and fe-20's tree put cfg_base's registers 44 ps after the
# reference register at SS (hold -35.5 ps before repair).
export CTS_BALANCE_EARLY_PORTS = re_* cfg_* slot_* intake_close rst_n
export CTS_BALANCE_EARLY_PS = 15

# Global route
# Hold is repaired before setup, and the stage ends with threshold-voltage
# swaps, because every incremental route can send a net round the SRAMs.
export GLOBAL_ROUTE_LAST_SETUP = 1
