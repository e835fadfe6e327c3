# ============================================================================
# common.tcl  Loading and saving of layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

file mkdir $reports
set stage_start [clock milliseconds]

proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  read_sdc $::sdc_file
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def

  # Run time of each stage, one line a stage
  set times [dict create]
  set record $::reports/runtime.rpt
  if {[file exists $record]} {
    set file [open $record r]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3} {
        dict set times [lindex $line 0] [lindex $line 1]
      }
    }
    close $file
  }
  dict set times $stage [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  set file [open $record w]
  foreach name [lsort [dict keys $times]] {
    puts $file [format "%-16s %8s s" $name [dict get $times $name]]
  }
  close $file
}
