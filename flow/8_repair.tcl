source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# ports held by case analysis in func get no buffer from buffer_ports, yet switch in shift
foreach port $::env(HELD_PORTS) {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port -net_name ${port}_port
}

# every port keeps its own buffer, which timing repair would otherwise take
# out where a port feeds a single gate
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets -of_objects $port]
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

source $::env(FLOW_DIR)/save.tcl
