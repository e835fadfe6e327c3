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

# Port at the root of a flop's clock, the root gate on the way and the
# nearest clock gate, through clock gates and buffers
proc clock_root {flop} {
  set gate {}
  set branch ungated
  set iterm [$flop findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $branch $gate]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq {}} {
        set gate [$cell getName]
      }
      if {[$cell getPlacementStatus] eq "FIRM"} {
        set branch [lindex [split [string map {\\ {}} [$cell getName]] .] 0]
      }
    }
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [list {} {} {}]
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
  lassign [clock_root $inst] root branch gate
  if {![info exists flops($root)]} {
    error "[$inst getName] is clocked from '$root', which no chain serves"
  }
  set box [$inst getBBox]
  lappend flops($root) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $branch $gate]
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

# Neighbours in a chain on different branches of the tree need hold delay
# on their scan input, because the tree balances the root gates' branches,
# the ungated clk and the clock gates below them only coarsely. The flops
# are therefore taken branch by branch (clk_wr, clk_rd, then the ungated
# clk) and gate by gate, and cut into chains of equal length. Only the two
# chains in which a branch ends change branch, once each, and the hold
# repair delays those two links like any other.
proc centre {members} {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set count [llength $members]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Flops of one clock gate, each group with its centre
proc group_by_gate {members} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 4] $member
  }
  set list {}
  dict for {gate group} $groups {
    lappend list [list [centre $group] $group]
  }
  return $list
}

# Nearest member of a list to a point, by Manhattan distance
proc nearest {members x y} {
  set best 0
  set least Inf
  set index 0
  foreach member $members {
    set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $index
    }
    incr index
  }
  return [list $best $least]
}

# A piece of a chain starts at the south edge below its centre and goes on
# to the clock gate with the nearest flop, and through each gate's flops from
# nearest to nearest.
proc order_piece {members} {
  set groups [lmap group [group_by_gate $members] {lindex $group 1}]
  set x [lindex [centre $members] 0]
  set y 0
  set order {}
  while {[llength $groups]} {
    set next 0
    set least Inf
    set index 0
    foreach group $groups {
      set distance [lindex [nearest $group $x $y] 1]
      if {$distance < $least} {
        set least $distance
        set next $index
      }
      incr index
    }
    set group [lindex $groups $next]
    set groups [lreplace $groups $next $next]
    while {[llength $group]} {
      set index [lindex [nearest $group $x $y] 0]
      set member [lindex $group $index]
      set group [lreplace $group $index $index]
      lappend order $member
      set x [lindex $member 1]
      set y [lindex $member 2]
    }
  }
  return $order
}

set by_branch [dict create u_wr {} u_rd {} ungated {}]
foreach member $flops(clk) {
  dict lappend by_branch [lindex $member 3] $member
}

# Each branch is sorted west to east by gate and cut where the chains' cuts
# fall inside it
set total [llength $flops(clk)]
set cuts {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  lappend cuts [expr {$chain * $total / $core_chains}]
}
set sequence {}
dict for {branch members} $by_branch {
  set start [llength $sequence]
  set end [expr {$start + [llength $members]}]
  set sorted {}
  foreach group [lsort -real -index {0 0} [group_by_gate $members]] {
    lappend sorted {*}[lindex $group 1]
  }
  set edges [list $start]
  foreach cut $cuts {
    if {$cut > $start && $cut < $end} {
      lappend edges $cut
    }
  }
  lappend edges $end
  foreach first [lrange $edges 0 end-1] last [lrange $edges 1 end] {
    set piece [lrange $sorted [expr {$first - $start}] [expr {$last - $start - 1}]]
    lappend sequence {*}[order_piece $piece]
  }
}

# Chains are numbered from west to east, as their pins stand on the south edge
set chains {}
foreach first [lrange $cuts 0 end-1] last [lrange $cuts 1 end] {
  set members [lrange $sequence $first [expr {$last - 1}]]
  lappend chains [list [lindex [centre $members] 0] $members]
}
set chain 0
foreach entry [lsort -real -index 0 $chains] {
  set members [lindex $entry 1]
  set branches {}
  foreach member $members {
    if {[lindex $member 3] ni $branches} {
      lappend branches [lindex $member 3]
    }
  }
  set branch_of($chain) [join $branches +]
  set order($chain) [lmap member $members {lindex $member 0}]
  incr chain
}
set branch_of($core_chains) reg_clk
set order($core_chains) [lmap member [order_piece $flops(reg_clk)] {lindex $member 0}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $reports/scan_chains.rpt w]
set listing [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-16s %7s %9s %9s  %s" chain clock branch length "wire um" inverted "last flop"]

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

  set wire 0
  set last_point {}
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    set box [$flop getBBox]
    set point [list [$box xMin] [$box yMin]]
    if {$last_point ne {}} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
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
  puts $report [format "%-6d %-8s %-16s %7d %9.0f %9s  %s" $chain $clock $branch_of($chain) [llength $members] \
    [expr {double($wire) / $dbu}] \
    [expr {[llength $members] % 2 ? "yes" : "no"}] [[lindex $members end] getName]]
}

close $listing
close $report

global_connect

save_stage 4_scan_stitch
