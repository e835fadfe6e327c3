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

# Hold repair before routing put more delay on most paths than the routed
# clock needs, and that delay costs setup and power. Each hold buffer is
# taken out, one at a time, where the worst hold path through it keeps the
# take-back margin at either corner without its delay, with the scan enables
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_buffers 0
set hold_taken_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr hold_buffers
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] \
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
  if {[get_property $path slack] - $delay > $hold_takeback_margin} {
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
puts $report [format "%-26s %8d of %d" "hold buffers taken out" $hold_taken_out $hold_buffers]
puts $report [format "%-26s %8d" "cells added by the ECO" [expr {[llength [$block getInsts]] - $cells_before}]]
corner_slacks $report "after ECO"
port_spread $report clk [get_ports {fab_* mc_*}]
port_spread $report reg_clk [get_ports reg_*]
close $report
report_tns -digits 1 >> $reports/eco.rpt
report_tns -min -digits 1 >> $reports/eco.rpt

save_stage 10_eco
