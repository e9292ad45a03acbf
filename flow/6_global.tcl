source $::env(FLOW_DIR)/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/save.tcl
