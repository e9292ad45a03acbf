set_thread_count $::env(THREADS)

# libraries of both corners, which each scene picks from
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_FF) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# functional and shift modes, each at the slow and the fast corner, so that
# repairs see setup at the slow one and hold at both, scan paths included
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
  define_scene ${mode}_ff -mode $mode -liberty [concat $::env(LIBS_FF) $::env(MACRO_LIBS)]
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

source $::env(RC_TCL)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PNR_HOOKS)/repair_settings.tcl
