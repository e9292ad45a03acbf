set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner first so that its units hold
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# design
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $::env(PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $::env(TOP) -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)

# registers stay as written so that the rtl equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)
set_layout_estimate -port_buffer $::env(PORT_BUFFER)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(TOP).v
