source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/port_registers.tcl

# channels beside some macro columns kept for their pins' wires, where a level names them
if {$::env(KEEPOUT_UNITS) ne ""} {
  source $::env(FLOW_DIR)/keepouts.tcl
  keep_out_beside $::env(KEEPOUT_UNITS) $::env(KEEPOUT_WIDTH)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# port registers beside their pins, and the rest placed again around them
place_beside_ports

source $::env(FLOW_DIR)/save.tcl
