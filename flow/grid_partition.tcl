# rails and straps, with the straps as the partition's supply pins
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
