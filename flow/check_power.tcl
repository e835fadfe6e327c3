# ============================================================================
# check_power.tcl  Idle against full-load standard-cell power at SS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(POWER_THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set idle_limit      0.15
set least_annotated 0.90
set macro_count     36

# Release 1.1 holds standard-cell power at full load 10% and leakage 30%
# below release 1.0 (82.979 mW and 2.482 mW), and idle power at most at 1.0's
set load_limit_mw    74.7
set leakage_limit_mw 1.737
set idle_limit_mw    6.384

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set layout $::env(POWER_LAYOUT)
set spef   $::env(POWER_SPEF)
set scope  $::env(POWER_SCOPE)
set activity [dict create \
  load $::env(POWER_LOAD_ACTIVITY) \
  idle $::env(POWER_IDLE_ACTIVITY)]

set inputs [list $layout {*}[dict values $activity]]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    verdict input 0 "$file is missing or empty"
  }
}
if {$failures > 0} {
  exit 1
}

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------

read_libraries
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values

if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The Macro group of the power report is subtracted, so it must hold every SRAM
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
verdict macros [expr {$macros == $macro_count}] "$macros macros in the layout, $macro_count expected"

# ----------------------------------------------------------------------------
# Power of each activity file
# ----------------------------------------------------------------------------

proc group_power {json group run {part total}} {
  set pattern [format {"%s":\s*\{[^\}]*"%s":\s*([-+0-9.eE]+)} $group $part]
  if {![regexp $pattern $json -> value] || ![string is double -strict $value]} {
    verdict parse 0 "no $part $group power in the report of $run"
    return 0.0
  }
  return $value
}

proc activity_power {run file} {
  # Every pin is first set to rest, so a pin that this file leaves out keeps
  # no activity from the run before and counts as unannotated.
  set_power_activity -pins [get_pins -hierarchical *] -density 0 -duty 0
  set_power_activity -input_ports [all_inputs -no_clocks] -density 0 -duty 0
  read_vcd -nets -scope $::scope $file

  set annotation $::reports/power_${run}_annotation.rpt
  report_activity_annotation > $annotation
  set pins 0
  set annotated 0
  set handle [open $annotation r]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
      verdict parse 0 "unread line in $annotation: $line"
      continue
    }
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  }
  close $handle
  if {$pins == 0} {
    verdict parse 0 "no pin counts in $annotation"
    set share 0.0
  } else {
    set share [expr {double($annotated) / $pins}]
  }
  verdict ${run}_annotated [expr {$share >= $::least_annotated}] \
    [format "%d of %d pins (%.1f%%) from %s" $annotated $pins [expr {100.0 * $share}] $file]

  report_power -digits 6 > $::reports/power_${run}.rpt
  report_power -digits 6 -format json > $::reports/power_${run}.json
  set handle [open $::reports/power_${run}.json r]
  set json [read $handle]
  close $handle
  set total [group_power $json Total $run]
  set macro [group_power $json Macro $run]
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set leakage [expr {$leakage + [group_power $json $group $run leakage]}]
  }
  return [dict create cells [expr {1000.0 * ($total - $macro)}] macros [expr {1000.0 * $macro}] \
    leakage [expr {1000.0 * $leakage}] share $share]
}

set power [dict create]
foreach run {load idle} {
  dict set power $run [activity_power $run [dict get $activity $run]]
}

# ----------------------------------------------------------------------------
# Idle share of full-load power
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %14s %14s %12s %10s" run "cells (mW)" "leakage (mW)" "macros (mW)" annotated]
foreach run {load idle} {
  puts [format "%-6s %14.3f %14.3f %12.3f %9.1f%%" $run [dict get $power $run cells] \
    [dict get $power $run leakage] [dict get $power $run macros] [expr {100.0 * [dict get $power $run share]}]]
}

set load_power [dict get $power load cells]
set idle_power [dict get $power idle cells]
if {$load_power <= 0.0} {
  verdict parse 0 "full-load standard-cell power is not positive"
  set ratio 1.0
} else {
  set ratio [expr {$idle_power / $load_power}]
}
puts ""
set load_leakage [dict get $power load leakage]
verdict full_load [expr {$load_power <= $load_limit_mw}] \
  [format "standard cells at full load %.3f mW (limit %.1f mW)" $load_power $load_limit_mw]
verdict leakage [expr {$load_leakage <= $leakage_limit_mw}] \
  [format "standard-cell leakage at full load %.3f mW (limit %.3f mW)" $load_leakage $leakage_limit_mw]

# Idle power is judged with its ratio, so that open root gates fail one verdict
verdict idle_ratio [expr {$ratio <= $idle_limit && $idle_power <= $idle_limit_mw}] \
  [format "idle %.3f mW / full load %.3f mW = %.2f%% (limits %.0f%% and %.3f mW)" \
    $idle_power $load_power [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}] $idle_limit_mw]

if {$failures > 0} {
  puts "check_power: $failures failures"
  exit 1
}
puts "check_power: passed"
