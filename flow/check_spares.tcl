# ============================================================================
# check_spares.tcl  Spare cells in every square of logic
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set least_share 2.0

foreach lef $lef_files {
  read_lef $lef
}
set checked $::env(FLOW_CHECKED)
read_def $checked

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set map_file $reports/spare_map.rpt
if {[info exists ::env(FLOW_SPARE_MAP)]} {
  set map_file $::env(FLOW_SPARE_MAP)
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Squares
# ----------------------------------------------------------------------------

# Squares count from the lower-left corner of the core, and the last column
# and row may be partial.
set square  [expr {round($spare_square * $dbu)}]
set columns [expr {([$core dx] + $square - 1) / $square}]
set rows    [expr {([$core dy] + $square - 1) / $square}]

proc square_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$::core yMin]}]
  set column [expr {min($::columns - 1, max(0, $x / $::square))}]
  set row    [expr {min($::rows - 1, max(0, $y / $::square))}]
  return "$column,$row"
}

# ----------------------------------------------------------------------------
# Nets of the clocks and the chains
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

# Port that a clock pin traces back to through buffers, inverters and
# clock gates
proc clock_port {iterm} {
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

# Scan inputs and scan_out ports that a net reaches through buffers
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

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

set physical_masters {TAPCELL* FILLER* DECAP* FILLERxp* *ENDCAP*}
set physical_types   {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set logic_area 0.0
set spare_area 0.0
set extra_area 0.0
set spare_count 0
set extra_count 0
set spare_flops {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set physical [expr {[$master getType] in $physical_types}]
  foreach pattern $physical_masters {
    if {[string match $pattern $master_name]} {
      set physical 1
    }
  }
  if {$physical} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [plain [$inst getName]]
  set key [square_of $inst]

  # Extra XOR and XNOR gates count for the area only
  if {[string match spare_extra_* $name]} {
    set extra_area [expr {$extra_area + $area}]
    incr extra_count
    continue
  }

  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    if {$master_name eq $spare_flop} {
      lappend spare_flops $inst
    } elseif {$master_name in $spare_gates} {
      dict set gates_in($key) $master_name 1
    } elseif {$master_name ne $spare_tie} {
      lappend stray "$name ($master_name)"
    }
    continue
  }

  set logic_area [expr {$logic_area + $area}]
  if {![regexp {^TIE(HI|LO)} $master_name]} {
    set logic($key) 1
  }
}

# ----------------------------------------------------------------------------
# Spare flops on the clocks and in the chains
# ----------------------------------------------------------------------------

# Every chain is walked from its scan_in port, and a flop counts as chained
# only on a chain that reaches a scan_out port.
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr flop_count
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  set complete 0
  while {[llength $members] <= $flop_count} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set complete 1
      break
    }
    set flop [$load getInst]
    if {[info exists seen($flop)]} {
      break
    }
    set seen($flop) 1
    lappend members $flop
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  if {$complete} {
    foreach flop $members {
      set chain_of($flop) [$bterm getName]
    }
  }
}

set unclocked {}
set unchained {}
foreach flop $spare_flops {
  set name [plain [$flop getName]]
  set clock [clock_port [$flop findITerm CLK]]
  if {$clock in $spare_clocks} {
    dict set flops_in([square_of $flop]) $clock 1
  } else {
    lappend unclocked "$name on '$clock'"
  }
  if {![info exists chain_of($flop)]} {
    lappend unchained $name
  }
}

# ----------------------------------------------------------------------------
# Squares of logic
# ----------------------------------------------------------------------------

set logic_squares 0
set failed_squares 0
set missing_lines {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    if {![info exists logic($key)]} {
      continue
    }
    incr logic_squares
    set missing {}
    foreach gate $spare_gates {
      if {![info exists gates_in($key)] || ![dict exists $gates_in($key) $gate]} {
        lappend missing $gate
      }
    }
    foreach clock $spare_clocks {
      if {![info exists flops_in($key)] || ![dict exists $flops_in($key) $clock]} {
        lappend missing "$spare_flop on $clock"
      }
    }
    set missing_count($key) [llength $missing]
    if {[llength $missing]} {
      incr failed_squares
      lappend missing_lines [format "  square %2d,%-2d  x %6.1f  y %6.1f  lacks %s" \
        $column $row [expr {$column * $spare_square}] [expr {$row * $spare_square}] [join $missing ", "]]
    }
  }
}

set cell_area [expr {$logic_area + $spare_area + $extra_area}]
set share [expr {$cell_area > 0 ? 100.0 * ($spare_area + $extra_area) / $cell_area : 0.0}]

# ----------------------------------------------------------------------------
# Map and summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Spare cells of $checked"
lappend lines ""
lappend lines "Squares of $spare_square um from the lower-left corner of the core, north up."
lappend lines "OK holds every spare type, a number counts the missing types, and a blank"
lappend lines "square holds no logic."
lappend lines ""
set header "      "
for {set column 0} {$column < $columns} {incr column} {
  append header [format "%5d" $column]
}
lappend lines $header
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%4d  " $row]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    if {![info exists missing_count($key)]} {
      append line [format "%5s" ""]
    } elseif {$missing_count($key) == 0} {
      append line [format "%5s" OK]
    } else {
      append line [format "%5d" $missing_count($key)]
    }
  }
  lappend lines $line
}
lappend lines ""
lappend lines [format "%-36s %12s" "core" [format "%.2f x %.2f um" [um [$core dx]] [um [$core dy]]]]
lappend lines [format "%-36s %12s" "squares" "$columns x $rows"]
lappend lines [format "%-36s %12d" "squares of logic" $logic_squares]
lappend lines [format "%-36s %12d" "squares of logic lacking a type" $failed_squares]
lappend lines [format "%-36s %12d" "spare cells" $spare_count]
lappend lines [format "%-36s %12d" "spare flops" [llength $spare_flops]]
lappend lines [format "%-36s %12d" "spare flops off clk and reg_clk" [llength $unclocked]]
lappend lines [format "%-36s %12d" "spare flops in no chain" [llength $unchained]]
lappend lines [format "%-36s %12d" "extra XOR and XNOR gates" $extra_count]
lappend lines [format "%-36s %12d" "scan flops in the layout" $flop_count]
lappend lines [format "%-36s %12d" "scan flops in whole chains" [array size chain_of]]
lappend lines [format "%-36s %12.1f um2" "functional cell area" $logic_area]
lappend lines [format "%-36s %12.1f um2" "spare cell area" [expr {$spare_area + $extra_area}]]
lappend lines [format "%-36s %12.2f %%" "spare share of the cell area" $share]
lappend lines ""
lappend lines "Taps, fillers, decaps, endcaps and macros are left out of the areas."
lappend lines "Tie cells count in the area, and mark no square as logic."
if {[llength $missing_lines]} {
  lappend lines ""
  lappend lines "Squares of logic lacking a type"
  lappend lines {*}$missing_lines
}
foreach {title names} [list "Spare flops off clk and reg_clk" $unclocked \
                            "Spare flops in no chain" $unchained \
                            "Spare cells of another master" $stray] {
  if {[llength $names]} {
    lappend lines ""
    lappend lines $title
    foreach name [lrange $names 0 49] {
      lappend lines "  $name"
    }
    if {[llength $names] > 50} {
      lappend lines "  and [expr {[llength $names] - 50}] more"
    }
  }
}

file mkdir [file dirname $map_file]
set file [open $map_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
proc verdict {name passed detail} {
  puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

verdict squares [expr {$logic_squares > 0 && $failed_squares == 0}] \
  "$failed_squares of $logic_squares squares of logic lack a spare type"
verdict flop_clocks [expr {[llength $spare_flops] > 0 && [llength $unclocked] == 0}] \
  "[llength $unclocked] of [llength $spare_flops] spare flops off [join $spare_clocks { and }]"
verdict flop_chains [expr {[llength $spare_flops] > 0 && [llength $unchained] == 0}] \
  "[llength $unchained] of [llength $spare_flops] spare flops in no chain"
verdict spare_share [expr {$share >= $least_share}] \
  [format "%.2f %% of the cell area, at least %.1f %%" $share $least_share]
verdict spare_masters [expr {[llength $stray] == 0}] \
  "[llength $stray] spare cells of a master outside the spare lists"

if {$failures} {
  puts "check_spares: $failures checks failed on $checked, map in $map_file"
  exit 1
}
puts "check_spares: all checks passed on $checked, map in $map_file"
