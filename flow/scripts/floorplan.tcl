# Partition outline and rows, sized from the synthesized area
set input 1_synth.v
source $::env(FLOW_DIR)/scripts/load.tcl

# Area as placed
# Flops count at the area of their scan twins, which replace them before
# placement, so that the starting utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline at the starting utilization
set site_width 0.054
set margin $::env(CORE_MARGIN)
set die_height $::env(DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The starting figures stay with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

write_stage 2_1_floorplan
