# rails of the top's own rows, brought up to the straps on M7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# The M8 straps cross every partition at the heights of its supply pins,
# which are windows on its M5 straps, so that each window gets a via stack.
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set row_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {ccc_lane ccc_alloc}} {
    continue
  }
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  if {$row_bottom eq ""} {
    set row_bottom $bottom
  } elseif {abs($bottom - $row_bottom) > 0.001} {
    error "partition [$inst getName] stands at y = $bottom um, the row at $row_bottom um"
  }
}
set pitch $::env(MESH_PITCH)
set width $::env(MESH_WIDTH)
set first [expr {$row_bottom + $::env(MESH_PHASE)}]
set first [expr {$first - $pitch * floor(($first - $core_bottom - $width / 2) / $pitch)}]

# Metal 1 um wide or more needs 1 um to a neighbour that runs beside it on
# these layers, so the straps of a pair stand MESH_SPACING apart.
add_pdn_stripe -grid core -layer M8 -width $width -spacing $::env(MESH_SPACING) -pitch $pitch \
  -offset [expr {$first - $core_bottom}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_TOP_WIDTH) -spacing $::env(MESH_SPACING) -pitch $pitch \
  -offset $::env(MESH_OFFSET_X) -starts_with GROUND
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The stacks from the partitions' windows to M8 keep 45 nm between cuts, which
# the deck asks of V6 and V7, and seven rows of cuts: sized by the M8 strap
# instead, their M6 pads were 1.73 um tall, over the deck's 640 nm, and
# global routing of the top overflowed twice as much on M6 beside the
# partitions.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccc_lane ccc_alloc} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 7

pdngen
