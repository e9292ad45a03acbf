# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories, whose supply pins run east and west on M4 under the straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACROS) -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The straps' pins become windows on them where the top's M8 straps of the
# same supply cross them. The top feeds the partition only there, so the
# partition's own drop is taken from those points, and the top's analysis
# draws the partition's current at its vias rather than at the ends of the
# straps.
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
