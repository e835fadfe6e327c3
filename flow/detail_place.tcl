# ============================================================================
# detail_place.tcl  Legal placement and the placed DEF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_repair

detailed_placement
optimize_mirroring
check_placement -verbose

write_def $results/milos_ece_placed.def
save_stage 6_detail_place
