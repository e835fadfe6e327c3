# ============================================================================
# bad_spares.tcl  Layout copy without the spares of one square
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_CHECKED)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set square [expr {round($spare_square * $dbu)}]

# ----------------------------------------------------------------------------
# Square at the centre of the core
# ----------------------------------------------------------------------------

set column [expr {[$core dx] / 2 / $square}]
set row    [expr {[$core dy] / 2 / $square}]
set x0 [expr {[$core xMin] + $column * $square}]
set y0 [expr {[$core yMin] + $row * $square}]

set spares {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match spare_* [$inst getName]] && ![string match spare_extra_* [$inst getName]] &&
      $x >= $x0 && $x < $x0 + $square && $y >= $y0 && $y < $y0 + $square} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  puts "bad_spares: square $column,$row holds no spare cell"
  exit 1
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

# The loads of a spare flop's QN move to the net at its SI before it goes,
# so its chain stays whole and the square alone is at fault.
set flops 0
foreach inst $spares {
  set scan_in  [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
    set chain_net [$scan_in getNet]
    set old_net [$scan_out getNet]
    foreach iterm [$old_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $chain_net
      }
    }
    foreach bterm [$old_net getBTerms] {
      $bterm connect $chain_net
    }
    incr flops
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "removed [llength $spares] spare cells, $flops of them flops, from square $column,$row"

set copy $::env(FLOW_BAD_COPY)
file mkdir [file dirname $copy]
write_def $copy
