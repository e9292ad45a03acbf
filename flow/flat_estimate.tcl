set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# the clock stage's tree on wires estimated from placement, as the flow's
# stages estimate them; the shift constraints leave the scan enable free, or
# its nets, constant in the functional mode, would get no estimate
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source $::env(PNR_HOOKS)/repair_settings.tcl

write_verilog $::env(OUTPUT).v
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
