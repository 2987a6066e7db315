# Macro placement by the level's own script, then held in place
set input 2_1_floorplan.odb
source $::env(FLOW_DIR)/scripts/load.tcl

source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/macros.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

write_stage 2_2_macros
