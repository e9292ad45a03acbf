# A session of one corner: the kit's libraries of that corner, the
# partitions' views of the same corner in place of the slow ones, and the
# stage's database. Timed one corner a session, as sign-off times, the divided
# clock takes this corner's latency all the way to its registers.
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views [string map [list _ss.lib _$corner.lib] $::env(MACRO_LIBS)]
foreach lib [concat $::env(CORNER_LIBS) $views] {
  read_liberty $lib
}
read_db $::env(INPUT)
