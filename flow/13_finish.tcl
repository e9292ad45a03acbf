set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

# fill every gap in the rows, joined to the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database goes out before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save.tcl
write_verilog $::env(OUTPUT).v

# checks of the routed design
source $::env(PNR_HOOKS)/routed_checks.tcl
set report [open $::env(REPORTS)/routed_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $report]]
close $report
set antenna_count [check_antennas -report_file $::env(REPORTS)/routed_antennas.txt]

# parasitics, one rules set for every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_constraints
read_spef $::env(OUTPUT).spef

# reports
report_worst_slack -max > $::env(REPORTS)/routed_wns.txt
report_tns > $::env(REPORTS)/routed_tns.txt
report_worst_slack -min > $::env(REPORTS)/routed_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(REPORTS)/routed_paths.txt
report_checks -path_delay min -group_path_count 20 > $::env(REPORTS)/routed_hold_paths.txt
report_design_area > $::env(REPORTS)/routed_area.txt
report_clock_arrivals clk $::env(REPORTS)/routed_clock.txt
report_hold_cells $::env(REPORTS)/routed_hold_cells.txt
set out [open $::env(REPORTS)/routed_checks.txt w]
puts $out "router violations $drc_count"
puts $out "antenna violations $antenna_count"
puts $out "wiring faults $wiring_count"
close $out
