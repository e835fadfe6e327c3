# ============================================================================
# cts.tcl  Clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 6_detail_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The root gates stay FIRM beside the clk pin, so the tree fans out behind
# them. The skew bound keeps the port registers of both gated branches and
# the ungated one at one latency.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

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

report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_latency.rpt
report_tns -digits 1 >> $reports/cts.rpt
report_tns -min -digits 1 >> $reports/cts.rpt

save_stage 7_cts
