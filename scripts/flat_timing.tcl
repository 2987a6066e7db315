# Flat timing across the hierarchy: the top's (LEVEL, pdcch or pdcch_revb)
# and the partitions' final netlists and parasitics in one session, at the
# corner that CORNER names. Fails on negative setup or hold slack.
set project [file normalize [file dirname [info script]]/..]
# FLAT_BUILD names another build folder, for a bad input
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$project/build"}]
set corner $::env(CORNER)
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]

# Libraries
foreach vt {L R SL} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern ${vt}VT $tag]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Netlists
# The partitions' netlists define the modules that the top instantiates.
foreach netlist [list pdcch_fe pdcch_scorer $level] {
  read_verilog $build/$netlist/6_final.v
}
link_design pdcch

# Parasitics
read_spef $build/$level/6_final.spef
foreach instance {u_fe0 u_fe1 u_fe2 u_fe3} {
  read_spef -path $instance $build/pdcch_fe/6_final.spef
}
read_spef -path u_scorer $build/pdcch_scorer/6_final.spef

# Port budgets' reference
# The SDC's budgets count from the register nearest the clock's mean
# arrival. Sign-off reads the partitions as macros and takes the mean over
# the top's own registers; read flat, the same SDC takes it over the
# partitions' registers too and picks another register (on top-45 at FF
# one inside u_fe3, against which every flat hold miss at TT and FF was an
# input port into u_fe2), so that flat timing would time other budgets
# than sign-off. The register is found in a session of its own on the
# top's netlist with the partitions' views (scripts/flat_reference.tcl),
# and named to the SDC.
set found [exec env LEVEL=$level sta -no_splash -exit $project/scripts/flat_reference.tcl 2>@1]
foreach line [split $found "\n"] {
  if {[regexp {^REFERENCE (\S+) (.+)$} $line -> clock pin]} {
    set ::flat_port_reference($clock) $pin
    puts "Port budgets of $clock count from $pin"
  }
}
foreach clock {clk axi_clk} {
  if {![info exists ::flat_port_reference($clock)]} {
    error "no reference register for $clock: [string range $found end-2000 end]"
  }
}

# Constraints
set ::clock_tree_built 1
read_sdc $project/flow/constraints/pdcch_func.sdc
foreach clock {clk axi_clk} {
  if {[array names ::clock_arrival::chosen $clock,*] ne {}} {
    error "the SDC picked its own reference register for $clock"
  }
}

# Reports
set reports $build/flat/$level
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/${corner}_hold.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach instance {u_fe0 u_fe1 u_fe2 u_fe3 u_scorer} {
  set pins [get_pins -hierarchical $instance/*]
  if {$pins eq ""} {
    error "no pins under $instance"
  }
}

# Verdict
# A slack beyond a clock period means no path was timed.
foreach slack [list $setup $hold] {
  if {abs($slack) > 1e-8} {
    puts "FLAT FAIL $level $corner: no timed path (slack $slack s)"
    exit 1
  }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $verdict $level $corner \
  [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
if {$verdict ne "PASS"} {
  exit 1
}
