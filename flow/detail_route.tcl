# ============================================================================
# detail_route.tcl  Detailed route and the router's rule check
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 8_grt

set_propagated_clock [all_clocks]
read_guides $results/8_grt.guide

detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -verbose 1

check_placement
check_wiring

set report [open $reports/detail_route.rpt w]
estimate_parasitics -global_routing
corner_slacks $report "routed"
close $report

save_stage 9_route
