set_thread_count $::env(THREADS)

# libraries of both corners, which each scene picks from; blocks with a
# view for each corner (the top's partitions) name the fast one apart
set macro_libs_ss $::env(MACRO_LIBS)
set macro_libs_ff $::env(MACRO_LIBS)
if {[info exists ::env(MACRO_LIBS_FF)] && $::env(MACRO_LIBS_FF) ne ""} {
  set macro_libs_ff $::env(MACRO_LIBS_FF)
}
set read_libs {}
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_FF) $macro_libs_ss $macro_libs_ff] {
  if {[lsearch -exact $read_libs $lib] < 0} {
    read_liberty $lib
    lappend read_libs $lib
  }
}
read_db $::env(INPUT)

# functional and shift modes, each at the slow and the fast corner, so that
# repairs see setup at the slow one and hold at both, scan paths included
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [concat $::env(LIBS_SS) $macro_libs_ss]
  define_scene ${mode}_ff -mode $mode -liberty [concat $::env(LIBS_FF) $macro_libs_ff]
}

# Behind the tree the port delays count from the register nearest the mean
# arrival, which the constraints pick from the arrivals at hand. Read them
# again once the stage has its wires, or that register is picked without
# wire delays and can lie 24 ps off the mean once they count. The wires are
# then estimated or read once more, for the output loads that come with them.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
}
read_constraints

source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PNR_HOOKS)/repair_settings.tcl
