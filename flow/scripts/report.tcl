# Stage reports at the slow corner, hold at the fast one
proc report_stage {stage} {
  set reports $::env(OUT)/reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.rpt
  set summary $reports/${stage}_summary.rpt
  report_worst_slack -max -digits 1 > $summary
  report_tns -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_clock_skew -digits 1 >> $summary
  report_clock_min_period >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_design_area
  puts [exec cat $summary]
}

# Setup slack that hold repair leaves untouched, in ps
# A level that sets HOLD_SETUP_RESERVE keeps hold buffers off paths with less
# setup slack than that, since global and detailed routing take some of it.
proc hold_setup_reserve {} {
  expr {[info exists ::env(HOLD_SETUP_RESERVE)] ? $::env(HOLD_SETUP_RESERVE) : $::env(SETUP_SLACK_MARGIN)}
}

# Hold endpoints below the margin at the fast corner, by the units of their
# start and end points
proc hold_profile {label} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set groups [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    set key "[hold_unit $start] -> [hold_unit $end]"
    dict lappend groups $key [expr {[$path slack] * 1e12}]
    incr count
  }
  puts "Hold profile, $label: $count endpoints below [expr {$::env(HOLD_SLACK_MARGIN)}] ps"
  set rows {}
  dict for {key slacks} $groups {
    lappend rows [list $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
    puts [format "  %5d endpoints, worst %6.1f ps: %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }
}

proc hold_unit {pin} {
  set parts [split [regsub -all {\[[0-9]+\]} $pin {[]}] .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex [split [lindex $parts 0] /] 0]
}
