# setup and hold on extracted wires, routed again and extracted after each
# round; a round that ends worse is taken back
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -route_args [list -output_drc $::env(REPORTS)/route_drc.rpt]
