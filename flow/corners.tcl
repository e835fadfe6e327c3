# ============================================================================
# corners.tcl  Slow and fast corners for stages after the tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc load_stage_corners {stage} {
  define_corners slow fast
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
  read_db $::results/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_wire_values
  set_dont_use $::dont_use_cells
}

# Worst setup and hold slack at each corner, in ps
proc corner_slacks {file label} {
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq {} ? "none" : [format %.1f [get_property $path slack]]}]
      puts $file [format "%-12s %-6s %-6s %10s ps" $label $corner $check $slack]
    }
  }
}

# Mean clock arrival, and the largest distance from it of a register on a
# port path, at each corner, in ps
proc port_spread {file clock ports} {
  set registers {}
  foreach port [get_ports -filter "direction == input" $ports] {
    foreach pin [get_fanout -from $port -endpoints_only -only_cells] {
      lappend registers [get_full_name $pin]
    }
  }
  foreach port [get_ports -filter "direction == output" $ports] {
    foreach pin [get_fanin -to $port -startpoints_only -only_cells] {
      lappend registers [get_full_name $pin]
    }
  }
  set registers [lsort -unique $registers]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set early 0
    set late  0
    set count 0
    dict for {pin time} $pins {
      if {[get_full_name [$pin instance]] ni $registers} {
        continue
      }
      incr count
      set early [expr {min($early, $time - $mean)}]
      set late  [expr {max($late, $time - $mean)}]
    }
    puts $file [format "%-8s %-6s mean %7.1f ps  port registers %5d  from %6.1f to %6.1f ps" \
      $clock $corner $mean $count $early $late]
  }
}
