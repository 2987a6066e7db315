# Scorer, functional mode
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

# spine to scorer
set spine_inputs [get_ports {rst_n stat_* pass_start pass_coreset* slot_start slot_close cfg_*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# scorer to spine
set spine_outputs [get_ports {bank_free slot_done}]
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# candidate port
# The die's 500 ps and 50 ps for the top's wire and port buffer.
set candidate_outputs [get_ports {cand_valid cand_desc* cand_last}]
set_output_delay {*}$outside -max 550 $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs
set_input_delay {*}$outside -max 550 [get_ports cand_ready]
set_input_delay {*}$outside -min 0 [get_ports cand_ready]

# test
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$scan_enable_free} {
  set_input_delay {*}$outside -max 300 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
