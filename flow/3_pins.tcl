source $::env(FLOW_DIR)/open.tcl

source $::env(PLAN_DIR)/pins.tcl

source $::env(FLOW_DIR)/save.tcl
