source $::env(FLOW_DIR)/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/placed_wns.txt
report_tns > $::env(REPORTS)/placed_tns.txt
report_worst_slack -min > $::env(REPORTS)/placed_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(REPORTS)/placed_paths.txt
report_design_area > $::env(REPORTS)/placed_area.txt

source $::env(FLOW_DIR)/save.tcl
write_verilog $::env(OUTPUT).v
