# ============================================================================
# eco.tcl  Last timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 9_route

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# Extraction reaches the timer through a SPEF, the same at both corners,
# since the kit has one set of extraction rules
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/10_eco.spef
  read_spef $::results/10_eco.spef
}
extract

set report [open $reports/eco.rpt w]
corner_slacks $report "routed"

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Slew and capacitance first, with the scan enables free as in shift, then
# setup and hold. Each new or resized cell is placed and its nets are routed
# again, and the rest keeps its wires.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $sdc_file

# Hold repair before routing put more delay on some port paths than the
# routed clock needs, and that delay costs their setup. On each port path
# under its setup reserve, the hold buffers are taken out one by one while
# the worst hold path through each keeps the hold margin at the fast corner
# without its delay, with the scan enables free.
set port_margin [expr {$eco_setup_margin + $port_setup_reserve}]
set short_port_paths [concat \
  [find_timing_paths -path_delay max -scene slow -from [all_inputs -no_clocks] -slack_max $port_margin \
     -group_path_count 1000 -endpoint_path_count 1] \
  [find_timing_paths -path_delay max -scene slow -to [all_outputs] -slack_max $port_margin \
     -group_path_count 1000 -endpoint_path_count 1]]
set hold_buffers {}
foreach path $short_port_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [string match hold* [get_full_name [$pin instance]]]} {
      lappend hold_buffers [get_full_name [$pin instance]]
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_taken_out 0
foreach name [lsort -unique $hold_buffers] {
  set path [lindex [find_timing_paths -path_delay min -scene fast -through [get_pins $name/Y] \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq {}} {
    continue
  }
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
    error "no arrival at the pins of $name on its hold path"
  }
  set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  if {[get_property $path slack] - $delay > $eco_hold_margin} {
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "hold buffer $name not found"
    }
    remove_buffers $cell
    incr hold_taken_out
  }
}
read_sdc $sdc_file

# Setup is repaired to the port paths' reserve above the ECO's margin, since
# sign-off can choose another reference register for the budgets. In run 26,
# 68 of the 77 endpoints under it were on port paths, and the recovery takes
# the other paths back down to the margin.
repair_timing -setup -setup_margin [expr {$eco_setup_margin + $port_setup_reserve}]
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 0
extract
puts $report [format "%-26s %8d of %d on %d port paths" "hold buffers taken out" $hold_taken_out \
  [llength [lsort -unique $hold_buffers]] [llength $short_port_paths]]
puts $report [format "%-26s %8d" "cells added by the ECO" [expr {[llength [$block getInsts]] - $cells_before}]]
corner_slacks $report "after ECO"
port_spread $report clk [get_ports {fab_* mc_*}]
port_spread $report reg_clk [get_ports reg_*]
close $report
report_tns -digits 1 >> $reports/eco.rpt
report_tns -min -digits 1 >> $reports/eco.rpt

save_stage 10_eco
