# ============================================================================
# mode_slacks.tcl  Extracted slacks of a routed stage in one mode
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set checked_db   $::env(FLOW_SLACK_DB)
set checked_spef $::env(FLOW_SLACK_SPEF)
set output       $::env(FLOW_SLACK_REPORT)

define_corners slow fast
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $checked_db
set ::clock_tree_built 1
read_spef $checked_spef

# One mode a session, since a second SDC adds to the first
read_sdc $::env(FLOW_SLACK_SDC)
set_propagated_clock [all_clocks]

set file [open $output w]
puts $file "$checked_db, $checked_spef, $::env(FLOW_SLACK_SDC)"
corner_slacks $file [string map {milos_ece_ {}} [file rootname [file tail $::env(FLOW_SLACK_SDC)]]]
puts $file [format "%-26s %10d" "hold ends below zero" [sta::endpoint_violation_count min]]
puts $file [format "%-26s %10d" "setup ends below zero" [sta::endpoint_violation_count max]]

# Standard-cell area without taps and fill, and leakage at the slow corner
set area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $file [format "%-26s %10d" "hold cells" $hold_cells]
puts $file [format "%-26s %10.1f um2" "standard-cell area" [expr {$area / $dbu / $dbu}]]
with_output_to_variable power {report_power -scene slow -digits 6}
puts $file $power
close $file

report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $output
