# ============================================================================
# synth.tcl  Synthesis of milos_ece with gatesyn
# ============================================================================

# gatesyn tools/synth.tcl TOP SDC OUT_DIR SOURCES..
lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and sets the units (ps, fF). The macros come last because
# their Liberty is in ns and pF.
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib]

read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram7_128x64.lef \
  $lef_dir/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
#   DFF?Qx4      no scan twin, so the scan swap after the floorplan would fail
#   SDF*         scan flops are swapped in by the layout flow
#   RVT, SLVT    flops and clock gates stay LVT
#   *xp*, *x1p*  the platform keeps the weak sizes out of layout too
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the register-by-register proofs of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred gates get their SE pin tied low. The scan swap must connect every
# clockgate$_*/SE to the test enable of the two root gates, or the registers
# behind them stop in shift.
set_clock_gating -cells ICGx2_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -provable -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                      > $out_dir/results.rpt
report_cell_usage                   > $out_dir/cell_usage.rpt
report_estimate -path_count 4       > $out_dir/estimate.rpt
report_checks -path_count 20        > $out_dir/paths.rpt
report_check_types -violators       > $out_dir/electrical.rpt

# Cell count by kind and threshold
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts total
  switch -glob -- $master {
    *DFF* - *SDF* { dict incr counts flops }
    ICG*          { dict incr counts clock_gates }
    fake*         { dict incr counts macros }
  }
  switch -glob -- $master {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set report [open $out_dir/cell_count.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %8d" $kind $count]
}
puts $report [format "%-12s %8.1f" area_um2 $area]
close $report
