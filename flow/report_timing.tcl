# ============================================================================
# report_timing.tcl  Slow-corner timing and area of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place

# The constraints carry the 5% derates and the macros' 10%
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set report [open $reports/timing_summary.rpt w]
puts $report [format "%-26s %10.1f ps" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-26s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts $report [format "%-26s %10.1f ps  %s" "worst slack of a group" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_tns -digits 1 >> $reports/timing_summary.rpt
report_clock_min_period >> $reports/timing_summary.rpt

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/timing_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/timing_setup_ends.rpt

# ----------------------------------------------------------------------------
# Electrical limits and area
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# Cells by threshold, against the SLVT share of the specification
set count [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr count $vt
  } else {
    dict incr count other
  }
}
set file [open $reports/area.rpt a]
dict for {vt number} $count {
  puts $file [format "%-8s %8d" $vt $number]
}
puts $file [format "%-8s %7.1f %%" "SLVT" [expr {100.0 * [dict get $count SL] / [llength [[ord::get_db_block] getInsts]]}]]
close $file
