# ============================================================================
# handoff_sdc.tcl  Standalone mode constraints of the final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode    $::env(FLOW_MODE)
set handoff $results/handoff
set source_sdc [file join [file dirname [info script]] .. constraints milos_ece_$mode.sdc]
set standalone $handoff/milos_ece_$mode.sdc
set slack_record $reports/handoff_sdc_$mode.rpt

# ----------------------------------------------------------------------------
# Final layout at both corners, extracted
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results/milos_ece_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/milos_ece_$corner.spef
}
set clock_tree_built 1

# Worst setup and hold slack of the port paths at each corner, in ps
proc port_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach {from to} [list [all_inputs -no_clocks] {} {} [all_outputs]] {
        set arguments [list -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
        if {$from ne {}} {
          lappend arguments -from $from
        } else {
          lappend arguments -to $to
        }
        set path [lindex [find_timing_paths {*}$arguments] 0]
        if {$path eq {}} {
          error "no port path at $corner ($side)"
        }
        lappend slacks [format %.2f [get_property $path slack]]
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Resolve or check
# ----------------------------------------------------------------------------

# The first pass reads the mode's constraints, which place the port budgets at
# the register nearest the mean clock arrival, and writes them with that
# register named. The second pass reads the written file alone and must time
# the ports exactly as the first did.
if {$::env(FLOW_SDC_PASS) eq "resolve"} {
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]

  set edges {}
  foreach {variable clock} {core_edge clk register_edge reg_clk} {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "no reference register for $clock"
    }
    set pin [get_full_name [lindex $words 3]]
    set means {}
    foreach corner {slow fast} {
      lappend means [format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]]
    }
    lappend edges $variable $clock $pin [join $means ", "]
  }

  set handle [open $source_sdc r]
  set lines [split [read $handle] \n]
  close $handle

  set written {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^source .*sdc\.tcl$} $line]} {
      incr replaced
      continue
    }
    if {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      set found 0
      foreach {name edge_clock pin means} $edges {
        if {$name eq $variable && $edge_clock eq $clock} {
          lappend written "# Register nearest the mean arrival of $clock in the final layout ($means)"
          lappend written [format "set %-13s \[list -clock %s -reference_pin \[get_pins {%s}\]\]" $variable $clock $pin]
          set found 1
        }
      }
      if {!$found} {
        error "unexpected mean-arrival line in $source_sdc: $line"
      }
      incr replaced
      continue
    }
    if {[string match "*at_mean_arrival*" $line] || [string match "*mean_clock_arrival*" $line]} {
      error "unresolved mean-arrival line in $source_sdc: $line"
    }
    lappend written $line
  }
  if {$replaced != 3} {
    error "expected one source line and two mean-arrival lines in $source_sdc, replaced $replaced"
  }
  set written [linsert $written 3 \
    "" \
    "# Written by flow/handoff_sdc.tcl from constraints/milos_ece_$mode.sdc, with" \
    "# the reference registers of the port budgets named for the final layout"]

  set handle [open $standalone w]
  puts $handle [join $written \n]
  close $handle

  set handle [open $slack_record w]
  puts $handle [port_slacks]
  close $handle
  puts "handoff_sdc: wrote $standalone"
} else {
  set checked $::env(FLOW_SDC_CHECKED)
  read_sdc $checked
  set_propagated_clock [all_clocks]
  set handle [open $slack_record r]
  set expected [string trim [read $handle]]
  close $handle
  set measured [port_slacks]
  if {$measured ne $expected} {
    puts "FAIL  $checked times the ports at $measured ps, the mode's constraints at $expected ps"
    exit 1
  }
  puts "PASS  $checked times the ports as the mode's constraints do ($measured ps)"
}
