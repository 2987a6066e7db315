# Top level, functional mode
set constraints [file dirname [file normalize [info script]]]

# clocks
# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the pins, so both are timed together and their paths are synchronous.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

# Scan shift is off in this mode, so scan_en is held at 0. The flow may leave
# it free (SDC_FREE_SCAN_ENABLE=1) so that the shift paths get hold repair.
set scan_enable_free [expr {[info exists ::env(SDC_FREE_SCAN_ENABLE)] && $::env(SDC_FREE_SCAN_ENABLE)}]
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/common.tcl

# Port budgets' reference
# The budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival), which sign-off picks among the top's own registers,
# since it reads the partitions as macros. Flat timing across the hierarchy
# (scripts/flat_timing.tcl) sees every partition's registers too, whose
# mean lies elsewhere, and would time other budgets: it names the register
# that this file picks on the top with the partitions' views in
# ::flat_port_reference(CLOCK), so that both time the same budgets. No
# stage of the flow and no sign-off run sets it.
proc port_reference {clock} {
  if {[info exists ::flat_port_reference($clock)]} {
    set pin [get_pins $::flat_port_reference($clock)]
    if {[llength $pin] != 1} {
      error "port reference of $clock: no pin $::flat_port_reference($clock)"
    }
    # at_mean_arrival propagates the clocks once the tree is built
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [get_clocks $clock]
    }
    return [list -clock $clock -reference_pin $pin]
  }
  at_mean_arrival $clock
}
set core [port_reference clk]
set axi [port_reference axi_clk]

# RE streams
set stream_inputs [get_ports {re?_valid re?_data* re?_symbol* re?_prb* re?_slot*}]
set stream_outputs [get_ports re?_ready]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# slot strobe
set_input_delay {*}$core -max 400 [get_ports slot_strobe]
set_input_delay {*}$core -min 0 [get_ports slot_strobe]

# candidate port
set candidate_outputs [get_ports {cand_valid cand_desc* cand_last}]
set_output_delay {*}$core -max 500 $candidate_outputs
set_output_delay {*}$core -min 0 $candidate_outputs
set_input_delay {*}$core -max 500 [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# interrupt
set_output_delay {*}$core -max 500 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# test
# Chain 15 holds the axi_clk flops, every other chain clk flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]
if {$scan_enable_free} {
  set_input_delay {*}$core -max 200 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# resets
# rst_n and axi_rst_n are asynchronous at the pins and enter two-flop
# synchronizers. Their wire to the first stage is bounded to one period of
# its clock, and hold is not checked because the synchronizer takes any arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
