# Margins, derates and port drivers shared by every level and mode

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers
# Views are written with SDC_NO_DRIVERS=1, because write_timing_model adds the
# clock port's driving cell to every arc of the view (about 25 ps), and the top
# would then read the block's hold that much better than it is.
set port_driver BUFx4_ASAP7_75t_R
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# loads
# Every output sees about 50 um of M4 or M5 before the next buffer.
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
