# ============================================================================
# finish.tcl  Filler cells and the final layout views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_recover

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $results/milos_ece_final.odb
write_def     $results/milos_ece_final.def
write_verilog $results/milos_ece_final.v
write_sdc     $results/milos_ece_final.sdc

save_stage 11_finish
