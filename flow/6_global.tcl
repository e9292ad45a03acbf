source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/port_registers.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# port registers beside their pins, and the rest placed again around them
set moved [place_port_registers $::env(PORT_REGISTER_SKIP) $::env(PORT_REGISTER_ROOM)]
puts "port registers: $moved cells beside their pins"
global_placement -timing_driven -density $::env(PLACE_DENSITY)
release_port_registers

source $::env(FLOW_DIR)/save.tcl
