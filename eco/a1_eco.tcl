# ============================================================================
# a1_eco.tcl  Metal-only A1 edit of the routed A0 database
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

file mkdir $results $reports

# ----------------------------------------------------------------------------
# A0 database
# ----------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(ECO_START)
source [file join [file dirname [info script]] spare_edit.tcl]

set cells_before [llength [$eco_block getInsts]]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

foreach change $::env(ECO_CHANGES) {
  source $change
}

foreach name [dict keys $eco_taken] {
  [eco_inst $name] setDoNotTouch 1
}

if {[llength [$eco_block getInsts]] != $cells_before} {
  error "the edit changed the cell count"
}

# Each change may take 30 spare gates, and spare flops beside them
set eco_limit   30
set spare_gates [dict create]
foreach change [lsort -unique [dict values $eco_taken]] {
  set used 0
  foreach name [dict keys [dict filter $eco_taken value $change]] {
    if {![string match SDF* [[[eco_inst $name] getMaster] getName]]} {
      incr used
    }
  }
  dict set spare_gates $change $used
  if {$used > $eco_limit} {
    error "change $change takes $used spare gates, more than $eco_limit"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/a1_spares.rpt w]
foreach name [lsort [dict keys $eco_taken]] {
  set inst [eco_inst $name]
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-22s %-12s %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [dict get $eco_taken $name] [expr {$x / double($eco_dbu)}] [expr {$y / double($eco_dbu)}]]
}
close $report

set report [open $reports/a1_nets.rpt w]
foreach name [lsort [dict keys $eco_touched]] {
  puts $report [format "%-40s %s" $name [dict get $eco_touched $name]]
}
close $report

# Every spare flop taken must name the register that it holds
set report [open $reports/a1_registers.rpt w]
foreach name [lsort [dict keys $eco_taken]] {
  if {![string match SDF* [[[eco_inst $name] getMaster] getName]]} {
    continue
  }
  if {![dict exists $eco_holds $name]} {
    error "spare flop $name holds no named register"
  }
  puts $report [format "%-28s %-48s %s" $name [dict get $eco_holds $name] [dict get $eco_taken $name]]
}
close $report

# ----------------------------------------------------------------------------
# Sign-off include
# ----------------------------------------------------------------------------

# The spare counts and the spare flop of the held status data change with
# the database, so the sign-off configuration includes them from here
set include [open $reports/a1_signoff.toml w]
puts $include "# Written by eco/a1_eco.tcl from the spares that the A1 edit took\n"
dict for {change used} $spare_gates {
  puts $include "\[\[goal\]\]\nfigure = \"spare_gates_$change\"\nvalue  = \"$used\"\nmax    = $eco_limit\n"
}
set held {}
dict for {name register} $eco_holds {
  if {[string match u_control.u_status_source.held_* $register]} {
    lappend held "\"$name\""
  }
}
if {[llength $held]} {
  puts $include "\[\[crossing\]\]\nscheme = \"qualified\"\nfrom   = \[[join $held {, }]\]"
  puts $include "reason = \"spare flops of the status held data, on the clock gate of the other held bits and taken under the synchronized request\""
}
close $include

puts "a1_eco: [dict size $eco_taken] spare cells, [dict size $eco_touched] nets to route"

# ----------------------------------------------------------------------------
# Edited layout
# ----------------------------------------------------------------------------

# The touched nets keep their A0 wires here, and the routing step replaces
# them
write_def $results/a1_edit.def
