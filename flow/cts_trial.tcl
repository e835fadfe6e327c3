# ============================================================================
# cts_trial.tcl  Trial clock tree on a placed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners $::env(FLOW_TRIAL_STAGE)

set block [ord::get_db_block]

# SRAM clock lead as in the tree stage
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_latency [expr {-$sram_clock_lead}] $macro_clock_pins

# Tree with the stage's settings, then the trial's options, which win
set options $::env(FLOW_TRIAL_OPTIONS)
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -latency_as_skew \
  {*}$options

# Buffers and clock gates by cell
set cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $clock_buffer $master] || [string match ICG* $master]} {
    dict incr cells $master
  }
}
puts [format "trial %-30s clock buffers %5d" "{$options}" [dict get $cells $clock_buffer]]
dict for {master count} $cells {
  puts [format "  %-28s %6d" $master $count]
}

# Buffers below the clock gates, and the gates that drive buffers
proc buffers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::clock_buffer} {
      incr count [expr {1 + [buffers_below [[$inst findITerm Y] getNet]]}]
    }
  }
  return $count
}
set below 0
set buffered_gates 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set count [buffers_below [[$inst findITerm GCLK] getNet]]
  incr below $count
  if {$count > 0} {
    incr buffered_gates
  }
}
puts [format "  %-28s %6d below %d of %d clock gates" "buffers below gates" $below $buffered_gates $gates]

