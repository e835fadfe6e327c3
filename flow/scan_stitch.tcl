# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_spares

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Driver of a net among the cell pins, or {} for a port or no driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Port at the root of a flop's clock, through clock gates and buffers
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops(clk)     {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![info exists flops($root)]} {
    error "[$inst getName] is clocked from '$root', which no chain serves"
  }
  set box [$inst getBBox]
  lappend flops($root) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root_of($inst) $root
}

# A synchronizer's first stage samples an asynchronous reset port or a flop
# on the other clock. No chain may end on one, or the crossing check fails.
proc first_stage {flop} {
  set iterm [$flop findITerm D]
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n reg_rst_n}}]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return 0
    }
    set cell [$driver getInst]
    if {[info exists ::root_of($cell)]} {
      return [expr {$::root_of($cell) ne $::root_of($flop)}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set iterm [$cell findITerm A]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The clk flops are cut into equal strips from west to east, one a chain.
# Each chain runs north through the west half of its strip and back south
# through the east half, so both its ends lie near the test pins.
proc order_strip {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [lmap member [concat $north $south] {lindex $member 0}]
}

set core_flops [lsort -integer -index 1 $flops(clk)]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set order($chain) [order_strip [lrange $core_flops $first $last]]
}
set order($core_chains) [order_strip $flops(reg_clk)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $reports/scan_chains.rpt w]
set listing [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %9s  %s" chain clock length inverted "last flop"]

for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set members $order($chain)

  # A first stage at the end changes place with the nearest flop that is not one
  set end [expr {[llength $members] - 1}]
  for {set last $end} {$last >= 0 && [first_stage [lindex $members $last]]} {incr last -1} {}
  if {$last < 0} {
    error "chain $chain holds only first stages of synchronizers"
  }
  if {$last != $end} {
    set kept [lindex $members $last]
    set members [lreplace $members $last $last [lindex $members end]]
    set members [lreplace $members end end $kept]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      $output connect $previous
    }
    puts $listing "$chain [$flop getName]"
  }

  # The port buffer of scan_out takes the last flop in place of its tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver ne {} && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $tie
    }
  } else {
    if {$driver ne {}} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  $input connect $previous

  set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
  puts $report [format "%-6d %-8s %7d %9s  %s" $chain $clock [llength $members] \
    [expr {[llength $members] % 2 ? "yes" : "no"}] [[lindex $members end] getName]]
}

close $listing
close $report

global_connect

save_stage 4_scan_stitch
