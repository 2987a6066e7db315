# Detailed route
set input 5_1_grt.odb
source $::env(FLOW_DIR)/scripts/load.tcl
read_guides $out/route.guide

set reports $out/reports
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
write_stage 5_2_route
