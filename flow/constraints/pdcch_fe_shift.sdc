# Antenna front end, scan shift mode
set constraints [file dirname [file normalize [info script]]]

# clock
create_clock -name clk -period 10000 [get_ports clk]

# Every flop takes its scan input in this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

source $constraints/common.tcl

# SRAM derate
# The fakeram view is typical only, so its arcs carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival clk]

# every port
# The tester takes 2.0 ns each way at the die pins, and the top 0.5 ns more.
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
