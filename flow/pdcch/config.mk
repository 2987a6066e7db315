# Top level, with the partitions as macros from their abstracts

export DESIGN_NAME = pdcch
export DESIGN_NICKNAME = pdcch
include $(FLOW_DIR)/common.mk

# Partitions
PARTITIONS := pdcch_fe pdcch_scorer
export SYNTH_BLACKBOXES = $(PARTITIONS)
export MACRO_LEFS += $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block).lef)
export MACRO_LIBS_SLOW = $(MACRO_LIBS) $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block)_slow.lib)
export MACRO_LIBS_FAST = $(MACRO_LIBS) $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block)_fast.lib)
export MACRO_LIBS_TYPICAL = $(MACRO_LIBS) $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block)_typical.lib)
export MACRO_GDS = $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/6_final.gds)
FLOORPLAN_INPUTS = $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block).lef)

# Synthesis
# Unpacked arrays become registers before synthesis. Synthesis alone merged
# neighbouring elements into wider words (the address generator's offset2[0]
# held elements 0 and 1), and the rtl check of top-16 then paired 178
# registers with the wrong elements.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/pdcch/arrays.tcl
SYNTH_INPUTS = $(SYNTH_CANONICALIZE_TCL)
# The buffers that synthesis puts on passed-through wires are named after
# the wires they drive (see the synthesis script): the order in which Yosys
# adds them changes from run to run at this level.
export SYNTH_NAME_BUFFERS = 1

# Floorplan
# The die is 221.4 um high, so that the southern strip of 5% (11.07 um) is a
# whole number of rows (41); revision B sets its horizontal tracks from
# revision A's origin. At 216 um the spine was 36.9 um high and its
# horizontal tracks ran short where the traffic between its west and east
# halves crosses the column channel (all of top-31's 1,190 global-route
# overflow lay at x = 170 to 200 um; the spine's gcells there were one track
# over capacity from its bottom to its top). 221.4 um is the tallest die with
# a whole-row strip within the die-area goal. The width follows the
# partitions and the channels between them, and comes to about twice the
# height.
export DIE_HEIGHT = 221.4
export REVISION ?= A
export SOUTH_STRIP = 11.07
export ASPECT_RATIO_RANGE = 1.8 2.2
export DIE_AREA_GOAL = 100000
# The west gap and the column channel carry the lower front ends' read buses
# that find no M7 track over the upper row. With a 2 um west gap, the read
# buses of u_fe2 left 10,000 of overflow over u_fe0, while those of u_fe3,
# beside the 5.2 um channel, left almost none (run top-12). At 7.8 um, 6,358
# of top-16's 10,787 routing violations lay where the column channel meets
# the row channel, so the channel takes 11.7 um, just under the plan's
# 12 um. The west gap stays at 6 um, since the keep-out moves east with the
# die and must stay clear of u_fe1's north pins.
export EDGE_GAP = 6.048
export COLUMN_CHANNEL = 11.664
# The row channel carries the lower front ends' north pins up to M7 and
# holds no cell. At 2.0 um their escapes found no room beside the pins and
# ran inside the partitions to the west gap and the column channel, 430 of
# the 567 overflow of the placement's global route (run top-23); at 5.0 um
# that region had none and the total fell to 363 (a scratch run of the same
# netlist). The PDN-0179 error that a 2.4 um channel once met, with rows
# in the channels, did not recur there. The spine keeps 42.1 um, 12.1 um under
# the keep-out.
export ROW_CHANNEL = 5.04
export KEEPOUT_SIZE = 30
export KEEPOUT_CENTRE = 0.6
# Eight rows of the spine run on 8 um past the scorer's clock pin for its
# clock branch (see the partitions' floorplan script). Global placement
# leaves them empty.
export EAST_BAND_HEIGHT = 2.16
export EAST_BAND_MARGIN = 8
# Rows in the column channel's east 7.5 um beside u_fe1 and u_fe3 for the
# tie cells of their feed-through inputs (see the partitions' floorplan
# script). The channel's M5 straps, 5.4 um apart, must cross them.
export TIE_STRIP_WIDTH = 7.56
# The strips' tie cells are fixed with their fill (see detail_place.tcl).
export TIE_STRIPS_FIRM = 1
export CORE_MARGIN = 0

# Pins and layers
export PIN_ORDER = $(FLOW_DIR)/pdcch/pins.txt
export MAX_ROUTING_LAYER = M7
# The global router would take M7 as blocked over the partitions, whose
# obstructions reach M6 (see the layers of global routing in the flow's
# settings): it routes globally up to M8, which gets no capacity.
export GLOBAL_ROUTE_CEILING = M8
# Over a partition the global router counts four M7 tracks in a 0.57 um
# cell, half of the nine there are, so M7 takes no further derating. The lower
# front ends' read buses rise on it across the upper ones, at about five wires
# a cell over 69 um.
export GLOBAL_ROUTE_ADJUSTMENTS = M7 0.0
# Even so the router counted about half of M7's tracks over the partitions
# (1.35 million resources, 2.29 without the partitions), and top-19's route
# left 4,993 overflow where the lower front ends' buses turned into the west
# gap and the column channel. Routed on a grid of half the pitch, the same
# tree left 370. Detailed routing keeps the real grid.
export GLOBAL_ROUTE_TRACK_PITCH = M7 0.032
# Repair buffers wires longer than 300 um only. At 100 um, top-19's repair put
# 2,613 buffers on 1,727 nets, the lower front ends' read buses among them,
# whose repeaters could stand only in the west gap and the channels; its
# second route left 4,681 overflow there and over the keep-out, against 370
# before repair.
export REPAIR_MAX_WIRE_LENGTH = 300
# A port net that reaches only a partition pin keeps no buffer of its own
# when the pin lies within 20 um of the port, as the RE streams' and the
# candidate port's pins do (about 6 um, across the edge gap). The scan pins
# of the partitions lie up to some 200 um from theirs and get port buffers.
export PORT_DIRECT_MAX_UM = 20
# Repairs between global routes read incremental global routes, which take
# seconds without overflow. The tree stage's hold repair, at about 4,200
# endpoints, reads placement parasitics: on incremental routes it legalized
# and routed again in every round and had not finished after 25 minutes
# (run top-35), and so does the route stage's (see global_route.tcl). The
# global route stops after 20 rip-up iterations and keeps
# what overflow is left, which detailed routing then shows as violations.
export TREE_PLACEMENT_PARASITICS = 1
export HOLD_PLACEMENT_PARASITICS = 1
# The tree's clock-gate copies hang on scan_en nets that placement repair
# buffered for fewer loads. The tree and route stages repair those nets
# with the pin free (see cts.tcl), and flavour swaps that slow a cell leave
# alone a cell whose output already sees 190 ps of slew (the limit is 320).
export SCAN_ENABLE_REPAIR = 1
export SWAP_SLEW_LIMIT = 190
# The route stage's electrical repair aims 30% under the limits, since the
# extracted wires of the read buses over the upper front ends read up to
# 1.5 times the global route's slew (top-37; see global_route.tcl).
export GLOBAL_ROUTE_SLEW_MARGIN = 30
export GLOBAL_ROUTE_OPTIONS = -allow_congestion -congestion_iterations 10
export PDN_TOP_LAYER = M9

# Flip-chip bumps on M9
# VDD and VSS bumps in alternate columns 25 um apart, so each rail has a bump
# every 50 um along a row. Rows are centred on revision B's outline, so no pad
# reaches into the southern strip. The grid's M9 straps run under every column.
export BUMP_PITCH = 50.0
export BUMP_SIZE = 16.0
# Each column's M9 straps, under its pads: the rules' widest M9 (2 um), at
# these offsets from the column's centre (see pdn.tcl)
export M9_STRAP_WIDTH = 2.0
export M9_STRAP_OFFSETS = -4.0 4.0
export BUMP_VDD_X = 17.84
export BUMP_VSS_X = 42.84
export BUMP_COLUMNS = 9
export BUMP_ROWS = 41.2 91.2 141.2 191.2

# Placement
# Only the spine west of the keep-out has rows, about 10,300 um2, and the
# top's own cells take 5,500 um2 of it after synthesis and repair (run
# top-21), so the density is set a little above that share.
export PLACE_DENSITY = 0.62
# Cells that global placement leaves over the partitions find their nearest
# rows only some rows away.
export DETAIL_MAX_DISPLACEMENT = 1500 700
# Placement repair splits nets of more than 20 loads.
export MAX_FANOUT = 20

# Scan and resets
# The reset pins are asynchronous and enter synchronizers. The axi_clk flops
# take chain 15, as the constraints time it.
export ASYNC_INPUTS = rst_n axi_rst_n
export SCAN_CHAINS_BY_CLOCK = axi_clk 15

# Clock tree
# Registers of a leaf that see more than 50 ps of clock slew at SS after the
# trial route get a buffer of their own: top-35's sign-off found 232 clock
# pins over its 60 ps at TT (worst 78.2 ps), and with 60 ps at SS here
# top-36's found one (67.2 ps).
export CTS_PIN_SLEW = 50
# Clock gates move to their registers and drive their subtrees with twice
# the strength; the gates and partitions are clustered at most 60 um wide.
export CTS_GATE_MASTER = ICGx4_ASAP7_75t_L
export CTS_MACRO_CLUSTER_SIZE = 4
export CTS_MACRO_CLUSTER_DIAMETER = 60
# A gate drives at most a leaf of registers. In top-16 the largest of the
# 38 gates had 768 registers and a subtree of its own, and its registers
# stood up to 120 ps behind the free ones. Only the clock ports' nets get a
# tree, so that each gate drives its registers itself.
export CTS_GATE_GROUP = 12
export CTS_GATE_SINKS = 1
# The builder buffers its branches every 80 um and counts those buffers.
# Repaired afterwards instead, long branches took repeaters that it had not
# balanced, and their registers formed a tail up to 130 ps after the median.
export CTS_BUF_DISTANCE = 80
# The partitions' clock pins get a branch of their own from the clock port,
# and the register tree is delayed at its root to meet their registers. With
# them on the builder's tree, top-17's registers sat near 980 ps.
export CTS_PARTITION_BRANCH = 1
# Gated and free branches kept to a similar depth, and axi_clk's tree, built
# alone, brought to clk's latency at its root.
export CTS_BALANCE_LEVELS = 1
export CTS_ALIGNED_CLOCKS = clk axi_clk
# Leaves are delayed towards the median register. With the 90th percentile
# as target, top-16's tree moved from a median of 781 to 901 ps, 150 ps
# behind the front ends' registers.
export CTS_BALANCE_PERCENTILE = 50

# Placement
# Each partition's reset copy is registered beside the partition's pin, as
# the RTL means it to be (flow/scripts/global_place.tcl).
export PARTITION_PIN_REGISTERS = rst_n

# Timing repair
# Hold repair leaves paths with less than 60 ps of setup slack alone. In run
# top-20 it put up to six delay cells (about 300 ps) on the mode register's
# net after the tree stage, whose paths then failed setup by 938 ps at
# global route.
export HOLD_SETUP_RESERVE = 60
