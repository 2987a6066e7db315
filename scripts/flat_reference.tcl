# The port budgets' reference register of each clock, as sign-off reads the
# top (LEVEL, pdcch or pdcch_revb): its final netlist with the partitions' views at the corner that
# CORNER names, its parasitics and the functional SDC. Prints a line
# "REFERENCE clock pin" for each clock; scripts/flat_timing.tcl reads them.
set project [file normalize [file dirname [info script]]/..]
# FLAT_BUILD names another build folder, for a bad input
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$project/build"}]
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]

foreach vt {L R SL} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern ${vt}VT $tag]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach level {pdcch_fe pdcch_scorer} {
  set view $build/$level/${level}_$corner.lib
  if {![file exists $view]} {
    error "no view $view"
  }
  read_liberty $view
}
read_verilog $build/$::env(LEVEL)/6_final.v
link_design pdcch
read_spef $build/$::env(LEVEL)/6_final.spef
set ::clock_tree_built 1
read_sdc $project/flow/constraints/pdcch_func.sdc
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  set clock [string range $key 0 [expr {$comma - 1}]]
  puts "REFERENCE $clock [string range $key [expr {$comma + 1}] end]"
  lappend clocks $clock
}
foreach clock [all_clocks] {
  if {[lsearch -exact $clocks [get_name $clock]] < 0} {
    error "no reference register for [get_name $clock]"
  }
}
