# Legal placement and the placement reports
set input 3_3_repair.odb
source $::env(FLOW_DIR)/scripts/load.tcl
read_sdc $::env(FUNC_SDC)

detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

write_stage 3_4_detail

# Reports at the slow corner
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

# Threshold voltage mix, by cell count
set vt_counts [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
    incr cell_count
  }
}
dict for {vt count} $vt_counts {
  puts [format "Vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}

# Routing congestion estimate
global_routing_layers 0.25
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
