# ============================================================================
# cts.tcl  Clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 6_detail_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The SRAMs keep a 50 ps hold at every corner. Their clock pins get a latency
# of sram_clock_lead ahead of the registers, which the tree builds as skew,
# so hold at the SRAM inputs is met by skew and not by delay cells.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_latency [expr {-$sram_clock_lead}] $macro_clock_pins

# The root gates stay FIRM beside the clk pin, so the tree fans out behind
# them. The skew bound keeps the port registers of both gated branches and
# the ungated one at one latency.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -latency_as_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
read_sdc $sdc_file
estimate_parasitics -placement

set report [open $reports/cts.rpt w]
corner_slacks $report "tree"

repair_timing -setup -setup_margin $setup_margin

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts $report [format "%-26s %8d" "cells added by hold repair" $hold_cells]
corner_slacks $report "repaired"
port_spread $report clk [get_ports {fab_* mc_*}]
port_spread $report reg_clk [get_ports reg_*]
close $report

# Lead of each SRAM clock pin on the registers' mean, slow corner
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set head "([get_name [lindex [get_clocks clk] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set register_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
set leads {}
set lead_report [open $reports/sram_clock.rpt w]
puts $lead_report [format "registers' mean arrival %.1f ps at the slow corner" $register_mean]
foreach pin $macro_clock_pins {
  set lead [expr {$register_mean - [slow_arrival $pin]}]
  lappend leads $lead
  puts $lead_report [format "%-64s %7.1f ps" [get_full_name $pin] $lead]
}
puts $lead_report [format "lead from %.1f to %.1f ps over %d SRAM clock pins" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
close $lead_report

report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_latency.rpt
report_tns -digits 1 >> $reports/cts.rpt
report_tns -min -digits 1 >> $reports/cts.rpt

save_stage 7_cts
