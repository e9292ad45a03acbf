foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# The abstract's supply pins are windows on the M5 straps where the top's M8
# straps of the same supply cross them, so that the top's analysis draws the
# partition's current at its via stacks rather than at the ends and middle of
# the straps. The database keeps whole straps as its pins.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set half [expr {$::env(WINDOW_HEIGHT) / 2}]
set pair [expr {$::env(MESH_WIDTH) + $::env(MESH_SPACING)}]
foreach {name first} [list VSS $::env(MESH_PHASE) VDD [expr {$::env(MESH_PHASE) + $pair}]] {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  foreach old [$term getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $term]
  set windows 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} {
        continue
      }
      for {set y $first} {$y + $half <= $height} {set y [expr {$y + $::env(MESH_PITCH)}]} {
        set bottom [ord::microns_to_dbu [expr {$y - $half}]]
        set top [ord::microns_to_dbu [expr {$y + $half}]]
        if {$bottom < [$box yMin] || $top > [$box yMax]} {
          continue
        }
        odb::dbBox_create $pin $m5 [$box xMin] $bottom [$box xMax] $top
        incr windows
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "$name: $windows supply windows on M5"
}

# the partition keeps M1 to M5, and the top routes over it on M6 and M7
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
