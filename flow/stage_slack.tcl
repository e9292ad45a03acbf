# one mode and corner a session
source $::env(FLOW_DIR)/open_corner.tcl
source $::env(RC_TCL)
source $::env(PNR_HOOKS)/repair_settings.tcl
set ::clock_tree_built 1

# extracted wires where the stage has them, else estimates from placement; the
# constraints are read again once the wires are in, for the port delays' reference
proc wires {} {
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
wires
read_sdc $::env(MODE_SDC)
wires

set out [open $::env(OUTPUT) w]
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
puts $out "setup [lindex $setup end]"
puts $out "hold [lindex $hold end]"
puts $out "setup endpoints [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
puts $out "hold endpoints [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
close $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $::env(OUTPUT)
report_checks -path_delay min -group_path_count 10 >> $::env(OUTPUT)
