# Abstract of a partition for the top: its LEF, and the timing view of the
# one corner loaded in this session
set input $::env(ABSTRACT_SOURCE).odb
source $::env(FLOW_DIR)/scripts/load.tcl
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Each view is written in a session with its corner alone, because with both
# loaded the fast view takes the slow clock-to-output and hides hold at the top.
set corner [lindex $corners 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
