# ============================================================================
# bad_floorplan.tcl  Placed design with one fault of each kind
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $results/milos_ece_placed.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A lane table turned half round, with its pins away from its lanes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set table $inst
    break
  }
}
set box [$table getBBox]
set corner [list [$box xMin] [$box yMin]]
$table setPlacementStatus PLACED
$table setOrient R180
$table setLocation {*}$corner
$table setPlacementStatus FIRM

# A cell dropped into the halo of that table
set box [$table getBBox]
foreach inst [$block getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + round(0.27 * $dbu)}] [$box yMin]
    break
  }
}

# A fabric input on the memory-controller edge
set die [$block getDieArea]
place_pin -pin_name fab_wr_tvalid -layer $pin_layer_side \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu) - 10}]] \
  -force_to_die_boundary

# Chain 3 cut after its first flop. Hold repair can put buffers on the
# chain, so each scan input is found through them.
proc scan_input_behind {net} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[[$iterm getMTerm] getName] eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "no scan input behind [$net getName]"
    }
    set net $next
  }
}

set flop [[scan_input_behind [[$block findBTerm {scan_in[3]}] getNet]] getInst]
[scan_input_behind [[$flop findITerm QN] getNet]] disconnect

file mkdir $results/tests
write_def $results/tests/bad_floorplan.def
