# the router's checker on the routed design, which writes its markers to the
# report, and a trace of the wiring by metal
detailed_route -check_only -output_drc $::env(REPORTS)/routed_drc.rpt
set wiring_count [check_wiring]
