set_thread_count $::env(THREADS)

# libraries, slow corner first
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# design, from the netlist or from the stage before
if {$::env(INPUT) eq $::env(NETLIST)} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} else {
  read_db $::env(INPUT)
}

read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)

# routing layers, which placement and its estimates follow; tracks come with the floorplan
if {[[ord::get_db_block] getTrackGrids] ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
