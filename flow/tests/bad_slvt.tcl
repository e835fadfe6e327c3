# ============================================================================
# bad_slvt.tcl  Layout copy with 30% of its cells on SLVT
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_CHECKED)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells that can change threshold
# ----------------------------------------------------------------------------

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regexp {_ASAP7_75t_(L|R)$} $name]} {
    lappend logic $inst
  }
}
set cells [expr {[llength $logic] + $slvt}]

# ----------------------------------------------------------------------------
# Swap to SLVT twins
# ----------------------------------------------------------------------------

# Every fourth cell is taken, so the swaps spread over the whole core
set wanted [expr {int(ceil(0.30 * $cells)) - $slvt}]
set swapped 0
for {set start 0} {$start < 4 && $swapped < $wanted} {incr start} {
  for {set i $start} {$i < [llength $logic] && $swapped < $wanted} {incr i 4} {
    set inst [lindex $logic $i]
    set name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped of $cells cells to SLVT, which held $slvt before"
if {$swapped < $wanted} {
  puts "bad_slvt: only $swapped of $wanted swaps made"
  exit 1
}

set copy $::env(FLOW_BAD_COPY)
file mkdir [file dirname $copy]
write_def $copy
