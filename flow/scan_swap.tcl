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

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties SE of each inferred gate low, which stops the clock of its
# registers in shift. Each tied SE moves to scan_en, and repair gives the net
# its buffer tree. The root gates already take scan_en or test_mode.
set gates_enabled 0
set ties_removed  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net ne "NULL" && $tie_net eq $scan_enable} {
    continue
  }
  set tie {}
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq {} || ![string match TIE* [[$tie getMaster] getName]]} {
      continue
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_enabled

  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
    incr ties_removed
  }
}

# No gate may keep a constant test enable
set constant_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr constant_enables
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr constant_enables
    }
  }
}
if {$constant_enables > 0} {
  error "$constant_enables clock gates keep a constant SE"
}

global_connect

set report [open $reports/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "clock gates on scan_en" $gates_enabled]
puts $report [format "%-24s %8d" "ties removed" $ties_removed]
puts $report [format "%-24s %8d" "constant gate enables" $constant_enables]
close $report

save_stage 2_scan_swap
