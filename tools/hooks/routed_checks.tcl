# the router's checker on the routed design, and a trace of the wiring by metal
set drc_count [detailed_route -check_only -output_drc $::env(REPORTS)/routed_drc.rpt]
set wiring_count [check_wiring]
