# Abstract of a partition for the top: its LEF, and the timing view of the
# one corner loaded in this session
set input $::env(ABSTRACT_SOURCE).odb
source $::env(FLOW_DIR)/scripts/load.tcl
set corner [lindex $corners 0]

# Clocks are propagated once the tree is built, so the view's arcs carry the
# partition's own insertion delay. An early view from the tree stage on
# reads placement parasitics.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  read_spef $out/6_final.spef
} else {
  set ::clock_tree_built [expr {[string range $::env(ABSTRACT_SOURCE) 0 0] >= 4}]
  read_sdc $::env(FUNC_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
