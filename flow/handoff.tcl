# ============================================================================
# handoff.tcl  Abstract, timing model and parasitics for integration
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner  $::env(FLOW_CORNER)
set handoff $results/handoff
file mkdir $handoff

# One corner a session, so the fast model never sees slow delays
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_lib_files : $lib_files}] {
  read_liberty $lib
}
read_db $results/milos_ece_final.odb

# The model's own arcs must not carry the driving cells of the environment
set clock_tree_built 1
read_sdc $::env(FLOW_HANDOFF_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/milos_ece_$corner.spef
read_spef $handoff/milos_ece_$corner.spef

write_timing_model -library_name milos_ece_$corner $handoff/milos_ece_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $handoff/milos_ece.lef
  write_verilog $handoff/milos_ece.v
  write_sdc $handoff/milos_ece.sdc
}
