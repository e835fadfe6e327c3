# ============================================================================
# spare_edit.tcl  Spare gate and net edits on a routed database
# ============================================================================

set eco_block    [ord::get_db_block]
set eco_dbu      [$eco_block getDbUnitsPerMicron]
set eco_touched  [dict create]
set eco_taken    [dict create]
set eco_holds    [dict create]
set eco_change   none

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no cell driver"
}

# The one pin of inst on net
proc eco_pin_on {inst net} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has [llength $found] pins on [$net getName]"
  }
  return [lindex $found 0]
}

# Net of a top-level port, behind its port buffer where it has one
proc eco_port_net {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set inputs [eco_inputs $net]
  if {[llength $inputs] == 1} {
    set inst [[lindex $inputs 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [eco_net_of $inst Y]
    }
  }
  return $net
}

proc eco_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc eco_is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The net behind the repeaters that drive net, and the number of inversions
# on the way, since repair can put inverter pairs and buffers on a net
proc eco_source {net} {
  set inversions 0
  while {1} {
    if {[catch {eco_driver $net} driver] || [string match spare_* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [eco_net_of $driver A]
  }
  return [list $net $inversions]
}

# The input pin of inst whose net carries net in true polarity, through any
# repeaters
proc eco_true_input {inst net} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [eco_source [$iterm getNet]] source inversions
    if {[$source getName] eq [$net getName] && $inversions % 2 == 0} {
      return $iterm
    }
  }
  error "[$inst getName] has no input from [$net getName]"
}

# The complement of net, from an inverter that it already drives
proc eco_inverse {net} {
  foreach iterm [eco_inputs $net] {
    set inst [$iterm getInst]
    if {[eco_is_inverter $inst] && ![string match spare_* [$inst getName]]} {
      return [eco_net_of $inst Y]
    }
  }
  error "net [$net getName] drives no inverter"
}

# The input net of the inverter that drives net
proc eco_inverted_from {net} {
  set inst [eco_driver $net]
  if {![eco_is_inverter $inst]} {
    error "net [$net getName] is not driven by an inverter"
  }
  return [eco_net_of $inst A]
}

# The complement of net, from the inverter that drives it or one that it
# drives
proc eco_complement {net} {
  set driver [eco_driver $net]
  if {[eco_is_inverter $driver] && ![string match spare_* [$driver getName]]} {
    return [eco_net_of $driver A]
  }
  return [eco_inverse $net]
}

# Whether target lies in the fan-in of net within depth cells
proc eco_reaches {net target depth} {
  if {[$net getName] eq [$target getName]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [eco_reaches [$input getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The copy of net behind its buffers whose driver lies nearest to the point.
# A new load then hangs on a local branch, not on the root of a tree.
proc eco_nearest_copy {net point} {
  lassign $point x y
  set best $net
  lassign [eco_center [eco_driver $net]] bx by
  set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [eco_inputs $current] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set copy [eco_net_of $inst Y]
      lappend queue $copy
      lassign [eco_center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every signal input hangs on a tie net and its
# output drives nothing
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[$mterm getName] in {CLK SE SI}} {
        continue
      }
      if {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Takes the free spare of the master nearest to the point, and frees its
# inputs from the tie net. The pattern picks among spares by name, such as
# the spare flops of one clock. Each square's spares share one tie net, which
# is rerouted once any of them is taken, so a spare whose tie net the edit has
# not yet touched counts eco_tie_distance um farther than it lies.
set eco_tie_distance 10.0

proc eco_tie_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]} {
      return [$net getName]
    }
  }
  return ""
}

proc eco_take_spare {master point {pattern spare_*}} {
  lassign $point x y
  if {![info exists ::eco_spares]} {
    set ::eco_spares [dict create]
    foreach inst [$::eco_block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        dict lappend ::eco_spares [[$inst getMaster] getName] $inst
      }
    }
  }
  if {![dict exists $::eco_spares $master]} {
    error "no spare of $master"
  }
  set best {}
  set best_distance {}
  foreach inst [dict get $::eco_spares $master] {
    if {![string match $pattern [$inst getName]] || [dict exists $::eco_taken [$inst getName]] ||
        ![eco_spare_free $inst]} {
      continue
    }
    lassign [eco_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set tie [eco_tie_net $inst]
    if {$tie ne "" && ![dict exists $::eco_touched $tie]} {
      set distance [expr {$distance + $::eco_tie_distance * $::eco_dbu}]
    }
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no free spare $master named $pattern"
  }
  dict set ::eco_taken [$best getName] $::eco_change

  # Spares and their tie nets are dont_touch, which bars any change of pins
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]} {
      eco_touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $best
}

# The RTL register that a taken spare flop holds, with Q at the RTL value.
# The proof and the sign-off crossings take the flop by this name.
proc eco_holds {inst register} {
  dict set ::eco_holds [$inst getName] $register
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $::eco_change
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  set net [odb::dbNet_create $::eco_block $name]
  eco_touch $net
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Gate of the master on the spare nearest to the point, with its pins on the
# nets given as {pin net ...}
proc eco_gate {master point connections {pattern spare_*}} {
  set inst [eco_take_spare $master $point $pattern]
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  return $inst
}
