set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl

# routes, with clock nets first where the level bounds their length
if {$::env(CLOCK_ROUTE_STRETCH) ne ""} {
  source $::env(PNR_HOOKS)/clock_routing.tcl
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# repair on the routes, which are updated for the cells that move
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# hold cells take the room kept beside the port registers
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# reports
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS)/global_wns.txt
report_tns > $::env(REPORTS)/global_tns.txt
report_worst_slack -min > $::env(REPORTS)/global_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(REPORTS)/global_paths.txt
report_checks -path_delay min -group_path_count 20 > $::env(REPORTS)/global_hold_paths.txt
report_design_area > $::env(REPORTS)/global_area.txt

source $::env(FLOW_DIR)/save.tcl
