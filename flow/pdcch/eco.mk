# Top-level ECO after detailed routing
export ECO = 1

# Sign-off times each corner alone, against that corner's mean clock
# arrival, so hold paths are slowed to the same 20 ps as in the front end.
export ECO_HOLD_MARGIN = 20
# Capture clocks are made earlier on paths within 12 ps of hold here, since
# sign-off read an input port path of top-42 9.3 ps worse than the ECO did.
export ECO_HOLD_CLOCK_MARGIN = 12

# Port registers more than 30 ps after their clock's mean get faster clock
# buffers. At 40 ps, top-36's sign-off found one 50.9 ps after the mean it
# counts over 11 registers, which this stage counts over 12.
export ECO_PORT_SKEW_GUARD = 30

# Slew on the extracted wires: drivers of pins within 10% of the library's
# 320 ps limit at SS take a faster flavour (see eco.tcl).
export ECO_SLEW_LIMIT = 320
# The views' limit on every partition data input (flow/views.mk)
export ECO_PARTITION_SLEW_LIMIT = 280
export ECO_SLEW_MARGIN = 10

# Partitions' registers within 20 ps of the median (the clock budget), with
# 5 ps kept in hand (see eco.tcl)
export ECO_PARTITION_WINDOW = 20
export ECO_PARTITION_GUARD = 5

# Nets at the router's last violations are routed again (see eco.tcl).
export ECO_ROUTE_REPAIR = 1
# Drivers are not sized up: every ECO route of top-42 (three drivers sized
# up) ended with the same 91 violations, at the clock roots near the north
# edge, which neither 64 iterations nor routing those nets again removed,
# while its detailed route had ended clean. Without resizes the ECO routes
# only where the router left violations.
export ECO_SLEW_RESIZE = 0

# Kept wires lose the tree's double spacing before an ECO route (see
# eco.tcl): the router holds the wires it keeps to that rule, and not the
# ones it lays.
export ECO_PLAIN_KEPT = 1

# Hold paths within 12 ps get a delay cell where their setup slack is
# 100 ps or more, paths from input ports within 20 ps, since sign-off read
# the one above 9.3 ps worse than this stage (see eco.tcl).
export ECO_HOLD_INSERT_MARGIN = 12
export ECO_HOLD_INSERT_PORT_MARGIN = 20
export ECO_HOLD_INSERT_SETUP = 100
# The same again once every clock move is done (see eco.tcl).
export ECO_HOLD_INSERT_AFTER_CLOCKS = 1

# The SDC is read again with the parasitics, so that the port budgets'
# reference register is the one sign-off takes on the extracted wires, and
# partitions' clock branches are made earlier for hold at their inputs (see
# eco.tcl): top-44's sign-off read cand_ready into u_scorer at -0.2 ps of
# hold at FF, which this stage had read at +20.9 ps on a reference chosen
# before the parasitics were in.
export ECO_SDC_WITH_PARASITICS = 1
export ECO_HOLD_CLOCK_PARTITIONS = 1

# Nets between partition pins that the router's violations name get a
# guide over their pins' box, grown by 1 um, on M4 to M7 (see eco.tcl): the
# release build's route left a short at u_fe0's east edge that three
# rounds within the global route's corridors kept.
export ECO_ROUTE_REPAIR_OPEN = 1
# On M4 to M6 only: on M4 to M7 the release build's first try stepped down
# on M7 2.7 um into the channel and met a VDD strap there; M5 steps down
# between the channel's M7 straps (not run yet).
export ECO_ROUTE_REPAIR_OPEN_TOP = M6

# Port registers within 30 ps of their clock's mean once every other move
# is done (the limit is 50): swaps of up to three clock cells above a
# register, then its clock pin moved up past its leaf buffers where the
# setup and hold slack of its paths exceed the time gained by 20 ps (see
# eco.tcl).
export ECO_PORT_SKEW_FINAL = 30
export ECO_PORT_SKEW_DEPTH = 3
export ECO_PORT_SKEW_SLACK = 20
