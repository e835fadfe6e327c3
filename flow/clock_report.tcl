# ============================================================================
# clock_report.tcl  Clock tree latency, skew and slew at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

lassign [split $::env(FLOW_CLOCK_RUN) _] mode corner
set checked     $::env(FLOW_CHECKED)
set out_dir     $::env(FLOW_CLOCK_REPORTS)
set spef_dir    [expr {[info exists ::env(FLOW_CLOCK_SPEF_DIR)] ? $::env(FLOW_CLOCK_SPEF_DIR) : ""}]
set mode_sdc    [file join [file dirname [info script]] .. constraints milos_ece_$mode.sdc]
if {[info exists ::env(FLOW_CLOCK_SDC)]} {
  set mode_sdc $::env(FLOW_CLOCK_SDC)
}
set clock_names {clk reg_clk}

switch -- $corner {
  slow    { set corner_libs $lib_files }
  fast    { set corner_libs $fast_lib_files }
  default { error "clock_report: no corner '$corner'" }
}
if {$mode ni {func shift}} {
  error "clock_report: no mode '$mode'"
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $checked

# Clock slew limits of the constraints are recorded as the SDC sets them.
# A limit on clocks without -data_path covers their clock paths too.
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value {}
  set clock_path 0
  set data_path 0
  foreach word $args {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path  { set data_path 1 }
      default {
        if {$value eq {} && [string is double -strict $word]} {
          set value $word
        }
      }
    }
  }
  set objects [lindex $args end]
  if {$value eq {}} {
    error "clock_report: no limit read from set_max_transition $args"
  }
  if {!$data_path} {
    foreach object $objects {
      if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
        continue
      }
      if {$clock_path || [string match *Clock* $object]} {
        if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
          dict set ::slew_limits $name $value
        }
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set spef [file join $spef_dir $corner.spef]
if {$spef_dir ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$spef_dir ne ""} {
  error "clock_report: no $spef in CLOCK_SPEF_DIR"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement (no SPEF given)"
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Each network is walked from its port through buffers, inverters and the
# clock pins of clock gates. Register, macro and gate clock pins are sinks,
# and any other load ends the walk and is listed.
proc walk_network {port} {
  set network [dict create buffers {} gates {} registers {} macros {} others {} pins [list $port]]
  set nets [list [get_nets -of_objects $port]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq {} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      dict lappend network pins $pin
      if {$master in $::macro_masters} {
        dict lappend network macros $pin
      } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
        dict lappend network gates $pin
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict lappend network pins $output
        lappend nets [get_nets -of_objects $output]
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        dict lappend network buffers $cell
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict lappend network pins $output
        lappend nets [get_nets -of_objects $output]
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend network registers $pin
      } else {
        dict lappend network others $pin
      }
    }
  }
  return $network
}

# Latency of a pin, midway between its early and late arrival, in ps. The
# 5% derates are symmetric, so the midpoint is the underated latency.
proc latency {pin rise} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [expr {($early + $late) / 2.0 - $rise}]
}

proc spread {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

set failures {}
set lines {}
set rows {}
lappend lines "Clock trees of $checked"
lappend lines ""
lappend lines [format "%-14s %s" mode "$mode ([file tail $mode_sdc])"]
lappend lines [format "%-14s %s" corner [expr {$corner eq "slow" ? "$corner (SS 0.63 V 100 C)" : "$corner (FF 0.77 V 0 C)"}]]
lappend lines [format "%-14s %s" parasitics $parasitics]
lappend lines [format "%-14s %s" latency "midway between early and late arrival, rising edge, in ps"]

foreach name $clock_names {
  set clock [lindex [get_clocks -quiet $name] 0]
  set port [get_ports -quiet $name]
  if {$clock eq {} || $port eq {}} {
    lappend failures "no clock $name"
    continue
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set network [walk_network $port]

  # Insertion delay by kind of sink
  set untimed {}
  foreach kind {registers macros gates} {
    set values {}
    foreach pin [dict get $network $kind] {
      set value [latency $pin $rise]
      if {$value eq {}} {
        lappend untimed [get_full_name $pin]
      } else {
        lappend values $value
      }
    }
    set figures($kind) [spread $values]
  }
  set all_sinks [concat {*}[lmap kind {registers macros gates} {dict get $network $kind}]]
  set sink_values [lmap pin $all_sinks {latency $pin $rise}]
  set figures(all) [spread [lsearch -all -inline -not -exact $sink_values {}]]

  # Worst slew over every pin of the network
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : {}}]
  set worst_slew 0.0
  set worst_pin {}
  set over {}
  set slews {}
  foreach pin [dict get $network pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend slews [list [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne {} && $slew > $limit} {
      lappend over [format "%-60s %7.1f ps" [get_full_name $pin] $slew]
    }
  }

  lassign $figures(registers) register_count register_min register_mean register_max
  set skew [expr {$register_count ? $register_max - $register_min : 0}]

  lappend lines ""
  lappend lines "Clock $name"
  lappend lines [format "  %-28s %8d" "buffers and inverters" [llength [dict get $network buffers]]]
  lappend lines [format "  %-28s %8d" "network pins" [llength [dict get $network pins]]]
  lappend lines [format "  %-28s %8d" "other loads" [llength [dict get $network others]]]
  lappend lines ""
  lappend lines [format "  %-16s %8s %9s %9s %9s" "insertion delay" pins min mean max]
  foreach {kind label} {registers registers macros macros gates "clock gates" all "all sinks"} {
    lassign $figures($kind) count low mean high
    if {$count} {
      lappend lines [format "  %-16s %8d %9.1f %9.1f %9.1f" $label $count $low $mean $high]
    } else {
      lappend lines [format "  %-16s %8d %9s %9s %9s" $label 0 - - -]
    }
  }
  lappend lines ""
  lappend lines [format "  %-28s %8.1f ps" "skew over registers" $skew]
  lappend lines [format "  %-28s %8.1f ps at %s" "worst slew" $worst_slew $worst_pin]
  lappend lines [format "  %-28s %8s" "clock path slew limit" [expr {$limit eq {} ? "none" : "$limit ps"}]]
  lappend lines "  worst slews"
  foreach entry [lrange [lsort -decreasing -real -index 1 $slews] 0 9] {
    lappend lines [format "    %-60s %7.1f ps" {*}$entry]
  }
  foreach pin [lrange [dict get $network others] 0 9] {
    lappend lines "  other load [get_full_name $pin]"
  }

  if {$register_count == 0} {
    lappend failures "$name reaches no register"
  }
  if {[llength $untimed]} {
    lappend failures "$name has [llength $untimed] untimed pins, first [lindex $untimed 0]"
  }
  if {[llength $over]} {
    lappend failures "$name has [llength $over] pins over its slew limit of $limit ps"
    lappend lines "  pins over the limit, worst first"
    foreach line [lrange [lsort -decreasing -real -index end-1 $over] 0 19] {
      lappend lines "    $line"
    }
  }

  lassign $figures(all) count low mean high
  lappend rows [format "%-8s %-6s %-5s %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7s %s" \
    $name $mode $corner $count $low $mean $high $skew $worst_slew \
    [expr {$limit eq {} ? "-" : $limit}] [expr {[llength $over] ? "FAIL" : "ok"}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

lappend lines ""
lappend lines "Skew and latency of the timer, derates included"
lappend lines ""
lappend lines [string trimright [with_output_to_variable text {report_clock_skew -digits 1}; set text]]
lappend lines ""
lappend lines [string trimright [with_output_to_variable text {report_clock_latency -digits 1}; set text]]

file mkdir $out_dir
set report [file join $out_dir clock_tree_${mode}_${corner}.rpt]
set file [open $report w]
puts $file [join $lines \n]
close $file
set row_file [file join $out_dir clock_tree_${mode}_${corner}.row]
if {[info exists ::env(FLOW_CLOCK_ROW)]} {
  set row_file $::env(FLOW_CLOCK_ROW)
}
file mkdir [file dirname $row_file]
set file [open $row_file w]
puts $file [join $rows \n]
close $file
puts [join $lines \n]

foreach failure $failures {
  puts "FAIL  clock_report  $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS  clock_report  $mode $corner, report in $report"
