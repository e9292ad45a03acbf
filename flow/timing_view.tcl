set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# the routed tree and its extracted wires, or estimates for an early view
if {$::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(TOP)_$::env(CORNER) $::env(OUTPUT)
