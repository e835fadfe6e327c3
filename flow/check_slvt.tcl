# ============================================================================
# check_slvt.tcl  SLVT share of the standard-cell instances
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set slvt_limit 25.0

foreach lef $lef_files {
  read_lef $lef
}
set checked $::env(FLOW_CHECKED)
read_def $checked
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instances by threshold
# ----------------------------------------------------------------------------

# Taps, fillers, decaps and endcaps carry no logic and are left out of both
# counts, as are the macros.
set physical_masters {TAPCELL* FILLER* DECAP* FILLERxp* *ENDCAP*}
set physical_types   {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set count [dict create L 0 R 0 SL 0 other 0]
set macros 0
set physical 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set skip [expr {[$master getType] in $physical_types}]
  foreach pattern $physical_masters {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr count $vt
  } else {
    dict incr count other
    lappend others $name
  }
}

set cells [tcl::mathop::+ {*}[dict values $count]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "SLVT share of $checked"
puts [format "  %-34s %8d" "instances in the layout" [llength [$block getInsts]]]
puts [format "  %-34s %8d" "macros, left out" $macros]
puts [format "  %-34s %8d" "tap, fill, decap, endcap, left out" $physical]
puts [format "  %-34s %8d" "standard cells counted" $cells]
foreach {vt label} {L LVT R RVT SL SLVT other "no threshold suffix"} {
  set number [dict get $count $vt]
  set share [expr {$cells ? 100.0 * $number / $cells : 0.0}]
  puts [format "  %-34s %8d %7.2f %%" $label $number $share]
}
if {[llength $others]} {
  puts "  masters without a threshold suffix: [lrange [lsort -unique $others] 0 9]"
}

if {$cells == 0} {
  puts "FAIL  slvt_share  no standard-cell instance in $checked"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL  slvt_share  %.2f %% SLVT, limit %.0f %%" $share $slvt_limit]
  exit 1
}
puts [format "PASS  slvt_share  %.2f %% SLVT, limit %.0f %%" $share $slvt_limit]
