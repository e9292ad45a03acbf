source $::env(FLOW_DIR)/open_scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

# tree
source $::env(PNR_HOOKS)/clock_tree.tcl
report_cts -out_file $::env(REPORTS)/cts.txt

# behind the tree the port delays count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# root delay: buffers behind the clock pin until the registers' mean arrival
# at the slow corner is within half a buffer of the level's target, so that
# every partition's tree and the top's own meet at one insertion delay
set mean [mean_clock_arrival clk func_ss]
set step $::env(CTS_ROOT_DELAY)
set count 0
while {$mean + $step / 2 < $::env(CTS_LATENCY)} {
  incr count
  insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clk_delay_$count -net_name clk_delay_$count
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk func_ss]
}
puts "root delay: $count buffers, mean arrival [format %.1f $mean] ps at the slow corner"

# setup, then hold at both corners and in both modes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_hold_cells $::env(REPORTS)/cts_hold_cells.txt
report_clock_arrivals clk $::env(REPORTS)/cts_clock.txt
report_worst_slack -max > $::env(REPORTS)/cts_wns.txt
report_tns > $::env(REPORTS)/cts_tns.txt
report_worst_slack -min > $::env(REPORTS)/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(REPORTS)/cts_paths.txt
report_checks -path_delay min -group_path_count 20 > $::env(REPORTS)/cts_hold_paths.txt
report_design_area > $::env(REPORTS)/cts_area.txt

source $::env(FLOW_DIR)/save.tcl
