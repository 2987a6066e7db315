# Electrical and setup repair on placement parasitics
set input 3_2_global.odb
source $::env(FLOW_DIR)/scripts/load.tcl
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

write_stage 3_3_repair
