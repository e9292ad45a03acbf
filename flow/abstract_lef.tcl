foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# the partition keeps M1 to M5, and the top routes over it on M6 and M7
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
