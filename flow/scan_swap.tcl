# ============================================================================
# scan_swap.tcl  Plain flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The ASAP7 scan flops (SDFH, SDFL) have QN only, like the DFFHQN flops
# that synthesis maps to, so the function keeps its polarity. Each flop
# inverts from SI to QN, so the chains invert once a stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set report [open $reports/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
close $report

save_stage 2_scan_swap
