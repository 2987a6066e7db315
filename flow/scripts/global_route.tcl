# Global route, and repair on its parasitics
# Hold repair in both modes
# The platform bars the HB delay cells with its *xp* pattern. Hold repair
# may use them, since one replaces several buffers on a scan or port path.
# Only the shift mode times the scan paths.
proc repair_hold {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [hold_setup_reserve]
  refresh_parasitics
  read_sdc $::env(SHIFT_SDC)
  estimate_stage_parasitics
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(FUNC_SDC)
  refresh_parasitics
}

set input 4_cts.odb
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Routing
global_routing_layers $::env(ROUTING_ADJUSTMENT)
set reports $out/reports
pin_access
set route_options [expr {[info exists ::env(GLOBAL_ROUTE_OPTIONS)] ? $::env(GLOBAL_ROUTE_OPTIONS) : {}}]
if {"-allow_congestion" ni $route_options} {
  lappend route_options -allow_congestion
}
file delete $reports/grt_congestion.rpt
if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose {*}$route_options} message]} {
  write_stage 5_1_grt_failed
  error "global route: $message"
}

# Overflow left to detailed routing
# A few overflowing gcells are left to the detailed router, which has the
# tracks that the layer adjustment holds back. The front end's route ended
# with 167 in its north-west corner beside the first SRAM, where every north
# pin's wire passes its ingress and their hold buffers (run fe-19).
set overflow 0
if {[file exists $reports/grt_congestion.rpt]} {
  set stream [open $reports/grt_congestion.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
    }
  }
  close $stream
}
set max_overflow [expr {[info exists ::env(GLOBAL_ROUTE_MAX_OVERFLOW)] ? $::env(GLOBAL_ROUTE_MAX_OVERFLOW) : 200}]
puts "Global route overflow: $overflow (at most $max_overflow)"
if {$overflow > $max_overflow} {
  write_stage 5_1_grt_failed
  error "global route: overflow $overflow over $max_overflow"
}
set ::refresh_allow_congestion 1
set_cell_padding
estimate_parasitics -global_routing

# A level that sets GLOBAL_ROUTE_REPAIR to 0 takes its tree stage's netlist
# to detailed routing as it is. The top's first pass does: its first route
# took 28 minutes and its repair on placement parasitics another 15 before
# its first setup pass (run top-16).
set repair [expr {![info exists ::env(GLOBAL_ROUTE_REPAIR)] || $::env(GLOBAL_ROUTE_REPAIR)}]

# Repair, functional mode
# Repair estimates the wires of the buffers it adds or removes until they
# are routed, and those routes read worse: run fe-10 went from -23 ps after
# repair to -304 ps once they were routed, and in fe-12 a second pass that
# removed repeaters on the feed-through left -251 ps. Long wires therefore
# get repeaters every 100 um, setup repair keeps every buffer, and it runs
# again once its own changes are routed.
if {$repair} {
  source $::env(FLOW_DIR)/scripts/balance.tcl
  set max_wire_length [expr {[info exists ::env(REPAIR_MAX_WIRE_LENGTH)] ? $::env(REPAIR_MAX_WIRE_LENGTH) : 100}]
  # scan_en is held at 0 in the functional mode, so repair leaves its nets
  # alone. A level that sets SCAN_ENABLE_REPAIR repairs them here with the
  # pin free, after the tree stage (see cts.tcl).
  set scan_repair [expr {[info exists ::env(SCAN_ENABLE_REPAIR)] && $::env(SCAN_ENABLE_REPAIR)}]
  # The SDC read again keeps its earlier case analysis, so the pin is freed
  # by hand (see cts.tcl).
  if {$scan_repair} {
    set ::env(SDC_FREE_SCAN_ENABLE) 1
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_stage_parasitics
  }
  # Global routes read lighter than the extracted wires: top-37's sign-off
  # found 161 outputs over the slew limit at SS (up to 0.48 ns against 0.32),
  # most of them BUFx2 cells driving the lower front ends' read buses across
  # the upper ones on M7, which this repair had passed. A level may repair
  # slew and capacitance here with a wider margin (GLOBAL_ROUTE_SLEW_MARGIN,
  # in percent).
  set slew_margin [expr {[info exists ::env(GLOBAL_ROUTE_SLEW_MARGIN)] ? $::env(GLOBAL_ROUTE_SLEW_MARGIN) : 10}]
  repair_design -slew_margin $slew_margin -cap_margin 10 -max_wire_length $max_wire_length
  if {$scan_repair} {
    set ::env(SDC_FREE_SCAN_ENABLE) 0
    read_sdc $::env(FUNC_SDC)
  }
  refresh_parasitics

  # Setup last
  # Where M6 over the SRAMs is full, every incremental route can send a
  # changed net round them. In fe-17 the route after hold repair took setup
  # from -50 to -172 ps, and a setup pass that mended that to -21 ps read
  # -243 ps once its own buffers were routed. A level that sets
  # GLOBAL_ROUTE_LAST_SETUP repairs hold first and ends with flavour swaps,
  # which need no new route.
  set setup_last [expr {[info exists ::env(GLOBAL_ROUTE_LAST_SETUP)] && $::env(GLOBAL_ROUTE_LAST_SETUP)}]
  if {$setup_last} {
    repair_hold
  }
  foreach pass {1 2} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
    refresh_parasitics
    report_worst_slack -max -digits 1
  }
  if {$setup_last} {
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
    refresh_parasitics
    source $::env(FLOW_DIR)/scripts/vt_swap.tcl
    setup_swaps 3
    hold_swaps 2 $::env(HOLD_SLACK_MARGIN)
  } elseif {[info exists ::env(HOLD_PLACEMENT_PARASITICS)] && $::env(HOLD_PLACEMENT_PARASITICS)} {
    # Hold on placement parasitics, then flavour swaps on a new route
    # On incremental routes, hold repair legalizes and routes again in every
    # round: at the top it had added 41 buffers for 443 endpoints in
    # 14 minutes when it was stopped (run top-35). A level that sets
    # HOLD_PLACEMENT_PARASITICS repairs hold on placement parasitics, routes
    # the netlist again, and mends setup and hold there by flavour swaps,
    # which need no new route.
    set ::env(INCREMENTAL_GLOBAL_ROUTE) 0
    estimate_parasitics -placement
    repair_hold
    set ::env(INCREMENTAL_GLOBAL_ROUTE) 1
    global_route -verbose {*}$route_options
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    source $::env(FLOW_DIR)/scripts/vt_swap.tcl
    setup_swaps 3
    hold_swaps 2 $::env(HOLD_SLACK_MARGIN)
  } else {
    repair_hold
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

check_placement -verbose
# Without incremental routes, the repaired netlist is routed again for its
# guides.
if {$repair && [info exists ::env(INCREMENTAL_GLOBAL_ROUTE)] && !$::env(INCREMENTAL_GLOBAL_ROUTE)} {
  global_route -congestion_report_file $reports/grt_congestion_final.rpt -verbose {*}$route_options
}
write_guides $out/route.guide
write_stage 5_1_grt

# Reports
estimate_parasitics -global_routing
report_stage grt
