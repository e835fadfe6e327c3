# ============================================================================
# bad_clock_slew.sdc  Clock slew limit below the tree's slew
# ============================================================================

# Appended to a copy of the functional constraints
set_max_transition -clock_path 20 [all_clocks]
