set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# the routed tree and its extracted wires, the clock stage's tree on
# estimated wires, or estimates alone for a view from placement, whose clock
# pin carries every register's clock pin
if {$::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # port delays count from the mean clock arrival, which needs the wires, and
  # a port load set after the wires is timed only once they are read again
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} elseif {$::env(TREE)} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(RC_TCL)
  source $::env(PNR_HOOKS)/repair_settings.tcl
  estimate_parasitics -placement

  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(TOP)_$::env(CORNER) $::env(OUTPUT)
