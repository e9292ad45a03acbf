source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/partition_registers.tcl

# The registers of partition outputs go under their pins first, while each
# pin still drives its register directly. Timing-driven placement would
# otherwise buffer the long nets to them before they move.
set moved [place_partition_registers $::env(PARTITION_REGISTER_CLEARANCE) 20]
puts "partition registers: $moved cells beside the partitions' pins"
foreach unit $::env(CENTRED_UNITS) {
  set moved [place_unit_registers $unit $::env(PARTITION_REGISTER_CLEARANCE) 20]
  puts "$unit: $moved registers at the centre of its partitions"
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# port registers beside their pins, and the rest placed again around them
place_beside_ports

source $::env(FLOW_DIR)/save.tcl
