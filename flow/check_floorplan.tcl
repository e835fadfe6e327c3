# ============================================================================
# check_floorplan.tcl  Placed design held to the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 62.0
set utilization_margin 1.0
set target_aspect      1.5
set aspect_margin      0.01
set target_write_share 0.61
set least_halo         1.0
set pin_room           5.0
set clock_pin_reach    5.0
set least_pin_spread   0.75
set chain_count        17
set top_signal_layer   M7
set target_signals     {M2 M7}

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr ::failures
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach lef $lef_files {
  read_lef $lef
}
set checked $::env(FLOW_CHECKED)
read_def $checked

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set split_y [expr {[um [$core yMin]] + (1 - $target_write_share) * $core_height}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$core_height / $core_width}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  [format "core %.2f x %.2f um, height over width %.3f (target %.2f)" $core_width $core_height $aspect $target_aspect]

# Cell area of the synthesized netlist, by the masters that it names
set cell_area 0.0
set file [open $netlist r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $file

# Halos are the macro outlines grown by the halo settings, clipped to the
# core, and counted once where they meet.
set macros {}
set halo_boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
    lappend halo_boxes [list \
      [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
      [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
      [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
      [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]]
  }
}
set xs [lsort -integer -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $halo_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    foreach box $halo_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set covered [expr {$covered + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        break
      }
    }
  }
}
set halo_area [expr {$covered - $macro_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100 * ($cell_area + $macro_area + $halo_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f %% of the core: cells %.0f, macros %.0f, halos %.0f um2 (target %.0f %%)" \
    $utilization $cell_area $macro_area $halo_area $target_utilization]
puts [format "      %-20s %.1f %% of the core outside macros and halos" "cell density" \
  [expr {100 * $cell_area / ($core_area - $macro_area - $halo_area)}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

verdict halo_settings [expr {$halo_x >= $least_halo && $halo_y >= $least_halo}] \
  "halo $halo_x x $halo_y um (at least $least_halo)"

# Cells are sorted into 10 um bins so that each meets only nearby halos
set bin [expr {10 * $dbu}]
foreach box $halo_boxes {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend halos_in($bx,$by) $box
    }
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {![info exists halos_in($key)]} {
    continue
  }
  foreach halo $halos_in($key) {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [plain [$inst getName]]
      break
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside macro halos [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set faults {}
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }

  # The pins must face a strip of free core, where their logic stands
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
  set room [expr {round($pin_room * $dbu)}]
  if {[tcl::mathfunc::max {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::min {*}$pin_x]} {
    set front [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
    lappend faults "$name faces the core edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMax] > $fx0 && [$obox xMin] < $fx1 && [$obox yMax] > $fy0 && [$obox yMin] < $fy1} {
      lappend faults "$name faces [plain [$other getName]]"
    }
    if {$other ne $inst && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] &&
        [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      lappend faults "$name overlaps [plain [$other getName]]"
    }
  }
}
verdict macros [expr {[llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

#   ports            edge   part of the edge
set pin_rules {
    fab_wr_*         west   north
    fab_rd_*         west   south
    mc_wr_*          east   north
    mc_rd_*          east   south
    reg_*            north  west
    scan_*           south  any
    test_mode        south  any
    clk              west   boundary
    rst_n            west   boundary
}

set faults {}
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach {pattern edge part} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $part]
      break
    }
  }
  if {$rule eq {}} {
    lappend faults "$name has no side"
    continue
  }
  lassign $rule edge part
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on {}
    if {[$box xMin] == [$die xMin]} { set on west }
    if {[$box xMax] == [$die xMax]} { set on east }
    if {[$box yMin] == [$die yMin]} { set on south }
    if {[$box yMax] == [$die yMax]} { set on north }
    set placed [expr {$on eq $edge}]
    switch -- $part {
      north    { set placed [expr {$placed && $y > $split_y}] }
      south    { set placed [expr {$placed && $y < $split_y}] }
      west     { set placed [expr {$placed && $x < [um [$die dx]] / 2}] }
      boundary { set placed [expr {$placed && abs($y - $split_y) <= $clock_pin_reach}] }
    }
    if {!$placed} {
      lappend faults "$name at ([format %.1f $x], [format %.1f $y]) not on the $edge edge ($part)"
    }
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "$name on [[$shape getTechLayer] getName]"
      }
    }
    lappend pin_y([lindex [split $name _] 0]_[lindex [split $name _] 1]) $y
  }
}

# Each stream fills most of its part of the edge
set side_length(north) [expr {[um [$die yMax]] - $split_y}]
set side_length(south) $split_y
foreach {stream part} {fab_wr north fab_rd south mc_wr north mc_rd south} {
  if {![info exists pin_y($stream)]} {
    lappend faults "$stream has no pins"
    continue
  }
  set spread [expr {([tcl::mathfunc::max {*}$pin_y($stream)] - [tcl::mathfunc::min {*}$pin_y($stream)]) / $side_length($part)}]
  if {$spread < $least_pin_spread} {
    lappend faults [format "%s fills %.0f %% of its edge" $stream [expr {100 * $spread}]]
  }
}
verdict pin_sides [expr {[llength $faults] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Port that a pin traces back to through clock gates, buffers and inverters
proc source_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set iterm [$cell findITerm CLK]
    } elseif {[is_repeater $cell]} {
      set iterm [$cell findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# Scan input pins and port that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [is_repeater $cell]} {
        set output [$cell findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    set clock_of($inst) [source_port [$inst findITerm CLK]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops $inst
  }
}

# A synchronizer's first stage samples an asynchronous reset port or a flop
# on the other clock.
proc first_stage {flop} {
  set iterm [$flop findITerm D]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n reg_rst_n}}]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    set cell [$driver getInst]
    if {[info exists ::clock_of($cell)]} {
      return [expr {$::clock_of($cell) ne $::clock_of($flop)}]
    }
    if {![is_repeater $cell]} {
      return 0
    }
    set iterm [$cell findITerm A]
  }
  return 0
}

set faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $chain_count - 1 ? "clk" : "reg_clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    lappend faults "no scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set last {}
  set ended 0
  while {$length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain forks or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
      if {!$ended} {
        lappend faults "chain $chain ends on [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[info exists chain_of($flop)]} {
      lappend faults "chain $chain meets [plain [$flop getName]] again"
      break
    }
    set chain_of($flop) $chain
    if {$clock_of($flop) ne $clock} {
      lappend faults "chain $chain ($clock) holds [plain [$flop getName]] on '$clock_of($flop)'"
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [plain [$flop getName]]"
      break
    }
  }
  if {$ended && $last ne {} && [first_stage $last]} {
    lappend faults "chain $chain ends on the synchronizer stage [plain [$last getName]]"
  }
  lappend lengths $length
}

set missing 0
set enable_faults 0
foreach flop $scan_flops {
  if {![info exists chain_of($flop)]} {
    incr missing
  }
  if {[source_port [$flop findITerm SE]] ne "scan_en"} {
    incr enable_faults
  }
}
if {$missing} {
  lappend faults "$missing scan flops in no chain"
}
if {$enable_faults} {
  lappend faults "$enable_faults scan flops not enabled by scan_en"
}
if {[llength $plain_flops]} {
  lappend faults "[llength $plain_flops] flops without scan"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend faults "clk chains unbalanced"
}
verdict scan_chains [expr {[llength $faults] == 0}] \
  "[llength $scan_flops] scan flops, lengths $lengths, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set faults {}
if {$signal_layers ne $target_signals} {
  lappend faults "signal layers $signal_layers"
}
set low  [[[$db getTech] findLayer [lindex $target_signals 0]] getRoutingLevel]
foreach layer $clock_layers {
  set level [[[$db getTech] findLayer $layer] getRoutingLevel]
  if {$level < $low || $level > $top_level} {
    lappend faults "clock layer $layer"
  }
}

# Signal wires in the DEF, where routed, stay at or below the top layer
set above {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set file [open $checked r]
set in_nets 0
set wires 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach word $line {
      if {$word in $above} {
        incr wires
        break
      }
    }
  }
}
close $file
if {$wires} {
  lappend faults "$wires signal wires above $top_signal_layer"
}
verdict routing_layers [expr {[llength $faults] == 0}] \
  "signals $signal_layers, clocks $clock_layers, [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed on $checked"
  exit 1
}
puts "check_floorplan: all checks passed on $checked"
