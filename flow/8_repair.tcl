source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

source $::env(FLOW_DIR)/save.tcl
