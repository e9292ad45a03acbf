# hold on extracted wires after the routed ECO has taken hold buffers out:
# ends that miss the margin are padded and no other end is padded further,
# routed again and extracted after each round; a round that ends worse is
# taken back
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ECO_RELEASE_REPAIR) \
  -hold_args {-hold_missed_only} -route_args [list -output_drc $::env(REPORTS)/eco_release_route_drc.rpt]
