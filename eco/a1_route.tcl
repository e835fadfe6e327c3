# ============================================================================
# a1_route.tcl  Incremental routing of the nets that the A1 edit touched
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/a1_edit.def

set block [ord::get_db_block]

set touched {}
set file [open $reports/a1_nets.rpt r]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    lappend touched [lindex $line 0]
  }
}
close $file

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves sound wires of other nets to make way, and reroutes any
# that it finds unsound. Every other net is therefore made special here,
# with its A0 shapes as special wires, so that the router sees only fixed
# metal around the touched nets. This session is a scratch copy, and only
# the touched nets' new wires are taken from it.
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
puts "a1_route: $held_shapes shapes of other nets held"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_route -start_incremental
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# M1 stays as in A0, so the new wires start on M2 and reach the pins by V1
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/a1_route_drc.rpt -verbose 1

write_def $results/a1_route.def
