# ============================================================================
# repair.tcl  Electrical and setup repair after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer, an inverter or a register, so the
# outside load and driver see one cell. Ports that meet other logic get a
# buffer at the pin, kept from repair, which would otherwise remove it.
proc plain_cell {iterm} {
  return [expr {![regexp {^(SDF|BUF|INV)} [[[$iterm getInst] getMaster] getName]]}]
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {[plain_cell $iterm]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic] && [$bterm getName] ni $buffered_ports} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend buffered [$bterm getName]
}
global_connect

set report [open $reports/port_buffers.rpt w]
puts $report "[llength $buffered] ports buffered: $buffered"
close $report

estimate_parasitics -placement

# Slew, capacitance and fanout, which also gives scan_en its buffer tree.
# Case analysis holds scan_en and test_mode at 0, so it is lifted here, or
# their nets would be left unrepaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $sdc_file

# Setup at the slow corner, the only one loaded, with ideal clocks
repair_timing -setup -setup_margin $setup_margin

save_stage 5_repair
