# ============================================================================
# trial_route.tcl  Trial global route of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place

# The design stays as placed: only the congestion report is kept
global_route \
  -congestion_report_file $reports/trial_route_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
set report [open $reports/trial_route.rpt w]
puts $report [format "%-26s %10.1f ps" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-26s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
close $report
report_tns -digits 1 >> $reports/trial_route.rpt
