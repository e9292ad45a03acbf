source $::env(FLOW_DIR)/open.tcl

source $::env(PLAN_DIR)/chains.tcl

source $::env(FLOW_DIR)/save.tcl
