source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# ports held by case analysis in func get no buffer from buffer_ports, yet switch in shift
foreach port $::env(HELD_PORTS) {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port -net_name ${port}_port
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

source $::env(FLOW_DIR)/save.tcl
