# Top level, scan shift mode
set constraints [file dirname [file normalize [info script]]]

# clocks
# The tester runs both clock pins at the shift rate with aligned edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Every flop takes its scan input in this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

source $constraints/common.tcl

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# every port
# The tester takes 2.0 ns each way. Ports keep the clock of their function,
# and chain 15 holds the axi_clk flops.
set core_inputs [get_ports {re?_valid re?_data* re?_symbol* re?_prb* re?_slot* slot_strobe cand_ready}]
set core_outputs [get_ports {re?_ready cand_valid cand_desc* cand_last irq}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready {scan_in[15]}}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* {scan_out[15]}}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the pins and enter two-flop
# synchronizers. Their wire to the first stage is bounded as in functional
# mode, and hold is not checked because the synchronizer takes any arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
