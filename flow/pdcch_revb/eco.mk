# Revision B's ECO after detailed routing: revision A's
include $(FLOW_DIR)/pdcch/eco.mk

# Revision B's own settings, from revb-15's sign-off (see eco.tcl), which
# revision A's final database (top-45) does not need: the scorer's input
# cand_ready 1.1 ps short of hold at FF with every buffer of the scorer's
# branch SLVT already, so its branch buffers may take a smaller drive for
# partition inputs within 5 ps of hold; and six pins over their slew limit
# at SS whose drivers were SLVT already (two of them partition inputs), so
# drivers are sized up, for the partitions' inputs too. Sizing up was
# turned off after top-42, whose ECO routes ended with the 91 violations
# that the kept wires' double spacing caused (now dropped, ECO_PLAIN_KEPT).
export ECO_PARTITION_HOLD_RESIZE = 5
export ECO_SLEW_RESIZE = 1
export ECO_SLEW_RESIZE_PARTITIONS = 1

# Loads behind the partitions' outputs move along their input's route (see
# eco.tcl): revb-16's sign-off found four top buffers behind the lower front
# ends' read data over 320 ps at SS, out of reach of swaps and sizing since
# the partitions drive them.
export ECO_SLEW_MOVE = 1
