# ============================================================================
# vt_recover.tcl  Threshold recovery by slack on the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 10_eco

set db    [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_eco.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# found again on the extracted wires, as sign-off finds it
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Each gate and scan flop of the data paths that has a twin of a higher
# threshold and the same footprint. The clock network, the spares, the port
# buffers and the ties keep their cells, so the tree, the spare map and the
# ports stay as built. The tree is built for LVT flops, whose clock pins load
# it slightly more than those of RVT flops.
proc higher_vt {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

# The repeaters of the scan enable and test mode trees hold a constant in
# func, so the recovery saves nothing there, and their slews are judged with
# the enables free. They keep their cells.
set test_trees {}
set frontier [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
          && ![dict exists $test_trees [$inst getName]]} {
        dict set test_trees [$inst getName] 1
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

set candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $test_trees [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set kept 0
  foreach pattern [concat $vt_kept_cells $respin_registers] {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  if {[regexp {^(TIE|TAP|FILL|DECAP|ICG|DFF|DHL|DLL)} $master]} {
    continue
  }
  set twin [higher_vt $master]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    continue
  }
  if {[on_clock_network $inst]} {
    continue
  }
  lappend candidates $inst
}

# ----------------------------------------------------------------------------
# Slack of a cell
# ----------------------------------------------------------------------------

# The worst setup slack of any path through the cell, at either corner, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Names as the database holds them, with brackets escaped, and none for the
# top level, which holds the ports
proc db_name {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  return [expr {$db_inst eq "NULL" ? "" : [$db_inst getName]}]
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq {} ? 1e9 : [get_property $path slack]}]
}

proc leakage_mw {} {
  with_output_to_variable text {report_power -scene slow -digits 6}
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp "$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      error "no $group leakage in the power report"
    }
    set total [expr {$total + $value}]
  }
  return [expr {1000.0 * $total}]
}

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]
        && ![regexp {^(TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

set report [open $reports/vt_recover.rpt w]
puts $report [format "%-26s %8d" "candidate cells" [llength $candidates]]
puts $report [format "%-26s %8d" "scan enable repeaters kept" [dict size $test_trees]]
puts $report [format "%-26s %s" "cells by threshold" [vt_counts]]
puts $report [format "%-26s %8.3f mW" "leakage at SS" [leakage_mw]]
corner_slacks $report "before"
# Slew and capacitance are counted with the scan enables free, as the ECO
# repairs them
proc electrical_counts {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $counts
}
lassign [electrical_counts] slew_before cap_before

# Each pass swaps the cells whose slack exceeds its bound, then takes back
# the swaps on every path that ends under the margin, until none is left.
# Setup may not fall below the ECO's margin and the recovery's reserve, and
# hold below the ECO's margin, nor either below its start where that was less
proc worst_hold {} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq {} ? 1e9 : [get_property $path slack]}]
}
set margin     [expr {min($eco_setup_margin + $vt_setup_reserve, [worst_setup])}]
set hold_floor [expr {min($eco_hold_margin, [worst_hold])}]

# Paths from and to the registers of the A1 edit, and to the clock gates of
# the registers whose load enable it reads, keep their reserve above the ECO's
# margin, each path its own start where that was less. The port paths keep
# theirs, since the reference register of the budgets can move with the
# recovery.
set respin_cells [get_cells -quiet $respin_registers]
if {![llength $respin_cells]} {
  error "no register of the A1 edit in the layout"
}
foreach register [get_cells -quiet $respin_enable_registers] {
  foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      lappend respin_cells [$driver instance]
    }
  }
}
if {[llength $respin_cells] == [llength [get_cells -quiet $respin_registers]]} {
  error "no clock gate of the registers whose load enable the A1 edit reads"
}
proc side_worst {side objects} {
  set path [lindex [find_timing_paths -path_delay max $side $objects -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq {} ? 1e9 : [get_property $path slack]}]
}
proc port_worst {} {
  return [expr {min([side_worst -from [all_inputs -no_clocks]], [side_worst -to [all_outputs]])}]
}
proc respin_paths {} {
  return [concat \
    [find_timing_paths -path_delay max -from $::respin_cells -slack_max $::respin_full -group_path_count 5000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -to $::respin_cells -slack_max $::respin_full -group_path_count 5000 -endpoint_path_count 1]]
}
proc path_key {path} {
  return "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
set respin_full  [expr {$eco_setup_margin + $respin_setup_reserve}]
set respin_start [dict create]
foreach path [respin_paths] {
  dict set respin_start [path_key $path] [get_property $path slack]
}
proc respin_late {tolerance} {
  set late {}
  foreach path [respin_paths] {
    set key [path_key $path]
    set floor $::respin_full
    if {[dict exists $::respin_start $key]} {
      set floor [expr {min($floor, [dict get $::respin_start $key])}]
    }
    if {[get_property $path slack] < $floor - $tolerance} {
      lappend late $path
    }
  }
  return $late
}
set port_floor [expr {min($eco_setup_margin + $port_setup_reserve, [port_worst])}]
puts $report [format "%-26s %8.1f ps setup, %.1f ps hold, %.1f ps at the ports" \
  "floors" $margin $hold_floor $port_floor]
puts $report [format "%-26s %8.1f ps, %d paths under it at the start, down to %.1f ps" \
  "A1 edit's paths" $respin_full [dict size $respin_start] \
  [tcl::mathfunc::min $respin_full {*}[dict values $respin_start]]]

proc under_floors {tolerance} {
  return [expr {[worst_setup] < $::margin - $tolerance || [worst_hold] < $::hold_floor - $tolerance
                || [llength [respin_late $tolerance]] || [port_worst] < $::port_floor - $tolerance}]
}
foreach bound $vt_slack_bounds {
  set chosen {}
  foreach inst $candidates {
    if {[higher_vt [[$inst getMaster] getName]] ne "" && [cell_slack $inst] > $bound} {
      lappend chosen $inst
    }
  }
  set swapped [dict create]
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    dict set swapped [$inst getName] $master
    $inst swapMaster [$db findMaster [higher_vt $master]]
  }
  set pass_swaps $swapped
  set taken_back 0
  for {set round 0} {$round < $vt_rounds} {incr round} {
    set late_setup [find_timing_paths -path_delay max -slack_max $margin -group_path_count $vt_late_paths -endpoint_path_count 1]
    set late [concat $late_setup \
      [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1] \
      [respin_late 0] \
      [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max $port_floor -group_path_count 1000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay max -to [all_outputs] -slack_max $port_floor -group_path_count 1000 -endpoint_path_count 1]]
    if {![llength $late]} {
      break
    }
    set restored 0
    # The swapped cells on each late path go back first: on a setup path
    # under the margin the slowest stages first, until they cover its
    # shortfall, and on the other paths all of them. Where the path has
    # none, those that load its nets go back, since a cell of another
    # threshold has other pin capacitances, and those that drive the other
    # inputs of its cells, since the slowest input edge sets the output slew.
    set names {}
    set setup_count [llength $late_setup]
    set index -1
    foreach path $late {
      incr index
      set on_path {}
      set beside {}
      set delays [dict create]
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set key [db_name $inst]
          set before [expr {[dict exists $delays $key] ? [dict get $delays $key] : 0.0}]
          dict set delays $key [expr {$before + $arrival - $previous}]
        }
        set previous $arrival
        lappend on_path [db_name $inst]
        if {[get_property $pin direction] eq "output"} {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            lappend beside [db_name [$load instance]]
          }
        } else {
          foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
              lappend beside [db_name [$driver instance]]
            }
          }
        }
      }
      # Flops of another threshold also load the clock leaves less, which
      # moves the arrival at the path's own registers
      foreach side {startpoint endpoint} {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock"] {
          foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
            lappend beside [db_name [$leaf instance]]
          }
        }
      }
      set own [lmap name [lsort -unique $on_path] {expr {[dict exists $swapped $name] ? $name : [continue]}}]
      if {[llength $own] && $index < $setup_count} {
        set short  [expr {$margin - [get_property $path slack] + 1.0}]
        set ranked [lsort -real -decreasing -index 1 [lmap name $own {
          list $name [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0.0}]}]]
        set gained 0.0
        foreach entry $ranked {
          if {$gained >= $short} {
            break
          }
          lappend names [lindex $entry 0]
          set gained [expr {$gained + $vt_takeback_share * [lindex $entry 1]}]
        }
      } elseif {[llength $own]} {
        lappend names {*}$own
      } else {
        lappend names {*}$beside
      }
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $swapped $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr restored
      }
    }
    incr taken_back $restored
    if {$restored == 0} {
      break
    }
  }
  # A pass that still leaves a path more than the tolerance under its floors
  # is taken back whole, which restores the timing from before it. The
  # tolerance covers the pin loads of swapped cells on no path of their own.
  set undone ""
  if {[under_floors $floor_tolerance]} {
    dict for {name master} $pass_swaps {
      [$block findInst $name] swapMaster [$db findMaster $master]
    }
    set undone "  taken back whole"
  }
  puts $report [format "bound %5.1f ps  swapped %6d  taken back %6d  worst setup %6.1f ps%s" \
    $bound [dict size $pass_swaps] $taken_back [worst_setup] $undone]
}

corner_slacks $report "after"
puts $report [format "%-26s %s" "cells by threshold" [vt_counts]]
puts $report [format "%-26s %8.3f mW" "leakage at SS" [leakage_mw]]
lassign [electrical_counts] slew_after cap_after
puts $report [format "%-26s %d before, %d after" "slew violations" $slew_before $slew_after]
puts $report [format "%-26s %d before, %d after" "capacitance violations" $cap_before $cap_after]
close $report

if {[under_floors $floor_tolerance] || $slew_after > $slew_before || $cap_after > $cap_before} {
  error "threshold recovery left slack under its floors, or added slew or capacitance violations"
}

save_stage 10_recover
