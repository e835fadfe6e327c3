# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

# Placement weighs the power of the registers' clock pins, so that the
# registers of a clock gate stand together on short leaves
source $::env(FLOW_PLACE_HOOK)

global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

save_stage 3_place
