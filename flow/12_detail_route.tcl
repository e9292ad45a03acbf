set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl

# the kit's LEF gives no antenna rules and its library no diode, so the check
# on the global routes stands in for the repair
check_antennas -report_file $::env(REPORTS)/antennas.txt

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# a call that stops with markers left is followed by one more, which goes on
# from its wires and can open the last knots
set report [open $::env(REPORTS)/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  puts "router markers after the first call: $markers"
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# the port delays' reference register, picked on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_constraints
extract_parasitics -ext_model_file $::env(RCX_RULES)

source $::env(PNR_HOOKS)/routed_repair.tcl

source $::env(FLOW_DIR)/save.tcl
