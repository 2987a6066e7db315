# Revision B runs revision A's script with REVISION set to B
source $::env(FLOW_DIR)/pdcch/pdn.tcl
