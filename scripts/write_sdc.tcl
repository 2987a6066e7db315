# One mode's constraints as the timer holds them, on a level's final database
# Usage: VIEW_SDC=constraints VIEW_OUT=file make -f flow/level.mk LEVEL=L run SCRIPT=...
set input 6_final.odb
set ::env(CORNERS) slow
source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
