# ============================================================================
# spares.tcl  Spare gates and scan flops in every square
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Spare count
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set square  [expr {round($spare_square * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $square))}]
set rows    [expr {int(ceil(double([$core dy]) / $square))}]

set set_cells $spare_gates
foreach clock $spare_clocks {
  lappend set_cells $spare_flop
}
set set_area 0.0
foreach name $set_cells {
  set set_area [expr {$set_area + [master_area $name]}]
}

set extra_area 0.0
foreach {pattern xors xnors} $spare_extra {
  set extra_area [expr {$extra_area + $xors * [master_area XOR2x2_ASAP7_75t_L] + $xnors * [master_area XNOR2x2_ASAP7_75t_L]}]
}

# Squares that hold rows are counted first, since only they take spares
set rows_of_core [$block getRows]

proc square_box {column row} {
  set x0 [expr {[$::core xMin] + $column * $::square}]
  set y0 [expr {[$::core yMin] + $row * $::square}]
  return [list $x0 $y0 [expr {min($x0 + $::square, [$::core xMax])}] [expr {min($y0 + $::square, [$::core yMax])}]]
}

proc row_pieces {x0 y0 x1 y1} {
  set pieces {}
  foreach row $::rows_of_core {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    set left  [expr {max($x0, [$box xMin])}]
    set right [expr {min($x1, [$box xMax])}]
    if {$right > $left} {
      lappend pieces [list $row $left $right]
    }
  }
  return $pieces
}

set logic_squares {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {[llength [row_pieces {*}[square_box $column $row]]]} {
      lappend logic_squares [list $column $row]
    }
  }
}

set sets [expr {max(1, int(ceil(($spare_share * $cell_area - $extra_area) / ([llength $logic_squares] * $set_area))))}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Taps, the root clock gates and anything else already fixed are obstacles.
# Spares added here become obstacles for the next ones.
set occupied [dict create]
proc occupy {row left right} {
  dict lappend ::occupied $row [list $left $right]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows_of_core {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      occupy $row [$box xMin] [$box xMax]
    }
  }
}

# First free x at or after left on the row where width fits before right
proc free_x {row left right width} {
  set site  [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
  set taken [expr {[dict exists $::occupied $row] ? [lsort -integer -index 0 [dict get $::occupied $row]] : {}}]
  foreach span $taken {
    lassign $span span_left span_right
    if {$x + $width <= $span_left} {
      break
    }
    if {$span_right > $x} {
      set x [expr {$origin + int(ceil(double($span_right - $origin) / $site)) * $site}]
    }
  }
  if {$x + $width > $right} {
    return {}
  }
  return $x
}

# Places each new instance on the free sites nearest the point (x, y),
# within the window, row by row outward from the point
proc place_near {instances x y window} {
  lassign $window x0 y0 x1 y1
  set pieces {}
  foreach piece [row_pieces $x0 $y0 $x1 $y1] {
    set box [[lindex $piece 0] getBBox]
    lappend pieces [linsert $piece 0 [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  }
  set pieces [lsort -integer -index 0 $pieces]
  set start [expr {$x - 6 * $::dbu}]
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach piece $pieces {
      lassign $piece distance row left right
      set at [free_x $row [expr {max($left, min($start, $right - $width))}] $right $width]
      if {$at eq {}} {
        set at [free_x $row $left $right $width]
      }
      if {$at eq {}} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $at [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      occupy $row $at [expr {$at + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "no room for [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
  }
}

# ----------------------------------------------------------------------------
# Spares by square
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
foreach clock $spare_clocks {
  set clock_net($clock) [[$block findBTerm $clock] getNet]
}

proc new_instance {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  return $inst
}

# Every input of a spare gate, and D and SI of a spare flop, hang on the
# tie cell of its square until a change of metal takes the spare into use.
# Repair would otherwise give each input a tie cell of its own.
set tie_nets {}
proc new_tie {name} {
  set tie [new_instance $::spare_tie $name]
  set net [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm L] connect $net
  lappend ::tie_nets $net
  return [list $tie $net]
}

proc tie_inputs {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
      $iterm connect $tie_net
    }
  }
}

set spare_count  0
set spare_area   0.0
foreach place $logic_squares {
  lassign $place column row
  lassign [square_box $column $row] x0 y0 x1 y1
  set prefix spare_${column}_${row}

  lassign [new_tie ${prefix}_tie] tie tie_net
  set instances [list $tie]

  for {set copy 0} {$copy < $sets} {incr copy} {
    set index 0
    foreach master $spare_gates {
      set inst [new_instance $master ${prefix}_${copy}_gate_$index]
      tie_inputs $inst $tie_net
      lappend instances $inst
      incr index
    }
    foreach clock $spare_clocks {
      set inst [new_instance $spare_flop ${prefix}_${copy}_flop_$clock]
      tie_inputs $inst $tie_net
      [$inst findITerm CLK] connect $clock_net($clock)
      [$inst findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${prefix}_${copy}_flop_${clock}_qn]
      [$inst findITerm QN] connect $output
      lappend instances $inst
    }
  }

  place_near $instances [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [list $x0 $y0 $x1 $y1]
  foreach inst $instances {
    incr spare_count
    set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
  }
}

# ----------------------------------------------------------------------------
# Extra XOR and XNOR gates
# ----------------------------------------------------------------------------

set group 0
set extra_report {}
foreach {pattern xors xnors} $spare_extra {
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr found
  }
  if {$found == 0} {
    error "no register matches $pattern for the extra spares"
  }
  set x [expr {$sum_x / $found}]
  set y [expr {$sum_y / $found}]

  lassign [new_tie spare_extra_${group}_tie] tie tie_net
  set instances [list $tie]
  for {set index 0} {$index < $xors + $xnors} {incr index} {
    set master [expr {$index < $xors ? "XOR2x2_ASAP7_75t_L" : "XNOR2x2_ASAP7_75t_L"}]
    set inst [new_instance $master spare_extra_${group}_$index]
    tie_inputs $inst $tie_net
    lappend instances $inst
  }
  set half [expr {$square / 2}]
  set window [list [expr {max([$core xMin], $x - $half)}] [expr {max([$core yMin], $y - $half)}] \
                   [expr {min([$core xMax], $x + $half)}] [expr {min([$core yMax], $y + $half)}]]
  place_near $instances $x $y $window
  foreach inst $instances {
    incr spare_count
    set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
  }
  lappend extra_report [format "%-32s %5d registers at (%7.2f, %7.2f) um" $pattern $found \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr group
}

global_connect

# Spare gates, ties and their nets are kept as placed, and the flops stay
# free for the chains and the tree
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/spares.rpt w]
puts $report [format "%-28s %10.1f um2" "cell area before spares" $cell_area]
puts $report [format "%-28s %10d" "squares with rows" [llength $logic_squares]]
puts $report [format "%-28s %10d" "sets in each square" $sets]
puts $report [format "%-28s %10d" "spare instances" $spare_count]
puts $report [format "%-28s %10.1f um2" "spare area" $spare_area]
puts $report [format "%-28s %10.2f %%" "spare share" [expr {100 * $spare_area / ($cell_area + $spare_area)}]]
foreach line $extra_report {
  puts $report "extra spares near $line"
}
close $report

save_stage 3_spares
