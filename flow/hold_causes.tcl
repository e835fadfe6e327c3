# ============================================================================
# hold_causes.tcl  Hold delay cells sorted by cause
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set checked $::env(FLOW_HOLD_DB)
set output  $::env(FLOW_HOLD_REPORT)

foreach lef $lef_files {
  read_lef $lef
}
read_db $checked

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# The root gates are the two FIRM clock gates beside the clk pin
set root_gate {}
foreach inst [$block getInsts] {
  if {[string match ICG* [master_of $inst]] && [$inst getPlacementStatus] eq "FIRM"} {
    set side [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    dict set root_gate $inst $side
  }
}
if {[dict size $root_gate] != 2} {
  error "found [dict size $root_gate] root clock gates, not 2"
}

# Leaf driver, nearest clock gate and branch of a clock pin
proc clock_place {iterm} {
  set leaf {}
  set gate none
  set branch {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$branch eq {}} {
        set branch [expr {$port eq "clk" ? "ungated" : $port}]
      }
      return [list $leaf $gate $branch]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    if {$leaf eq {}} {
      set leaf [$cell getName]
    }
    if {[string match ICG* [master_of $cell]]} {
      if {$gate eq "none"} {
        set gate [$cell getName]
      }
      if {$branch eq {} && [dict exists $::root_gate $cell]} {
        set branch [dict get $::root_gate $cell]
      }
      set iterm [$cell findITerm CLK]
    } else {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return [list $leaf $gate unknown]
}

# ----------------------------------------------------------------------------
# Hold cells and their loads
# ----------------------------------------------------------------------------

# A run of hold cells counts once, at the pin that ends it
set hold_cells 0
set run_length [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set cell $inst
  set sink {}
  while {$sink eq {}} {
    set net [[$cell findITerm Y] getNet]
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          set next $load
        } else {
          set sink $iterm
          break
        }
      }
    }
    if {$sink eq {}} {
      if {$next eq {}} {
        set sink [lindex [$net getBTerms] 0]
        break
      }
      set cell $next
    }
  }
  dict incr run_length $sink
}

# Launching flop or port of an input, through buffers and hold cells
proc scan_source {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    set master [master_of $cell]
    if {[string match SDF* $master]} {
      return [list flop $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set iterm [$cell findITerm A]
  }
  return [list none {}]
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

set classes {
  branch   "scan input, neighbour on another root branch"
  gate     "scan input, same branch, another clock gate"
  leaf     "scan input, same clock gate, another leaf"
  same     "scan input, same leaf buffer"
  head     "scan input, first flop of a chain"
  port     "port registers and scan outputs"
  macro    "SRAM inputs"
  other    "other logic"
}
foreach {class text} $classes {
  set cells($class) 0
  set pins($class)  0
}

dict for {sink count} $run_length {
  if {[string match *dbBTerm* $sink]} {
    set class port
  } else {
    set inst [$sink getInst]
    set pin  [[$sink getMTerm] getName]
    set master [master_of $inst]
    if {[[$inst getMaster] isBlock]} {
      set class macro
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lassign [scan_source $sink] kind source
      if {$kind eq "port"} {
        set class head
      } elseif {$kind ne "flop"} {
        set class other
      } else {
        lassign [clock_place [$inst findITerm CLK]] leaf gate branch
        lassign [clock_place [$source findITerm CLK]] source_leaf source_gate source_branch
        if {$branch ne $source_branch} {
          set class branch
        } elseif {$gate ne $source_gate} {
          set class gate
        } elseif {$leaf ne $source_leaf} {
          set class leaf
        } else {
          set class same
        }
      }
    } else {
      set class [expr {[lindex [scan_source $sink] 0] eq "port" ? "port" : "other"}]
    }
  }
  incr cells($class) $count
  incr pins($class)
}

set file [open $output w]
puts $file "hold cells of $checked"
puts $file ""
puts $file [format "%-46s %8s %8s" cause cells pins]
foreach {class text} $classes {
  puts $file [format "%-46s %8d %8d" $text $cells($class) $pins($class)]
}
puts $file [format "%-46s %8d %8d" total $hold_cells [dict size $run_length]]
close $file
