# Antenna front end, functional mode
set constraints [file dirname [file normalize [info script]]]

# clock
create_clock -name clk -period 1000 [get_ports clk]

# Scan shift is off in this mode, so scan_en is held at 0. The flow may leave
# it free (SDC_FREE_SCAN_ENABLE=1) so that the shift paths get hold repair.
set scan_enable_free [expr {[info exists ::env(SDC_FREE_SCAN_ENABLE)] && $::env(SDC_FREE_SCAN_ENABLE)}]
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/common.tcl

# SRAM derate
# The fakeram view is typical only, so its arcs carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival clk]

# own RE stream
# Budgeted for u_fe1 and u_fe3, whose stream first crosses the west
# neighbour's feed-through.
set stream_inputs [get_ports {re_valid re_data* re_symbol* re_prb* re_slot*}]
set_input_delay {*}$outside -max 720 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 720 [get_ports re_ready]
set_output_delay {*}$outside -min 0 [get_ports re_ready]

# feed-through
set thru_inputs [get_ports {thru_in_valid thru_in_data* thru_in_symbol* thru_in_prb* thru_in_slot*}]
set thru_outputs [get_ports {thru_out_valid thru_out_data* thru_out_symbol* thru_out_prb* thru_out_slot*}]
set_input_delay {*}$outside -max 500 $thru_inputs
set_input_delay {*}$outside -min 0 $thru_inputs
set_output_delay {*}$outside -max 200 $thru_outputs
set_output_delay {*}$outside -min 0 $thru_outputs
set_input_delay {*}$outside -max 200 [get_ports thru_out_ready]
set_input_delay {*}$outside -min 0 [get_ports thru_out_ready]
set_output_delay {*}$outside -max 500 [get_ports thru_in_ready]
set_output_delay {*}$outside -min 0 [get_ports thru_in_ready]

# spine to front end
set spine_inputs [get_ports {rst_n slot_start slot_next* slot_hold* slot_active* intake_close cfg_* rd_enable* rd_addr* rd_lane*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# front end to spine
set spine_outputs [get_ports {intake_done coreset_done* rd_data*}]
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# test
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$scan_enable_free} {
  set_input_delay {*}$outside -max 300 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
