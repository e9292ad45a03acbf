# rails of the top's own rows, brought up to the straps on M7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# The mesh on M8 and M9, fed at the bumps. Metal 1 um wide or more needs 1 um
# to a neighbour that runs beside it for 1.8 um on these layers, so the VDD
# and VSS straps of a pair stand 1 um apart.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(MESH_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(MESH_PITCH) -offset 4.0
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M5 straps rise to the M8 mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccc_lane ccc_alloc} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8}
