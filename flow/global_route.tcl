# ============================================================================
# global_route.tcl  Global route and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 7_cts

set_propagated_clock [all_clocks]

global_route \
  -congestion_report_file $reports/global_route_congestion.rpt \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report [open $reports/global_route.rpt w]
corner_slacks $report "routed"

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/global_route_congestion.rpt

write_guides $results/8_grt.guide

estimate_parasitics -global_routing
corner_slacks $report "repaired"
port_spread $report clk [get_ports {fab_* mc_*}]
close $report
report_tns -digits 1 >> $reports/global_route.rpt
report_tns -min -digits 1 >> $reports/global_route.rpt

save_stage 8_grt
