# Front-end ECO after detailed routing
export ECO = 1

# Sign-off times each corner alone, against that corner's mean clock
# arrival, and read the RE inputs' hold 9 ps worse at SS than a session with
# every corner loaded (fe-13), so hold paths are slowed to 20 ps.
export ECO_HOLD_MARGIN = 20

# Port budgets measured on the extracted wires, as the top's ECO does:
# fe-20's ECO read +0.3 ps of setup on its first parasitics and -14.5 ps
# (rd_data[3]) once the reference register was picked again on the routed
# wires, which is what sign-off read.
export ECO_SDC_WITH_PARASITICS = 1

# Drivers of pins within 5% of the slew limit at SS take a faster flavour:
# fe-21's sign-off found two data pins at 324.6 and 320.9 ps, against 320.
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 5

# The clock's root net, without the tree's double spacing at its pin
export ECO_PLAIN_NETS = clk
