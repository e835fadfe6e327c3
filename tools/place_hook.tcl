# ============================================================================
# place_hook.tcl  Layout tool settings ahead of global placement
# ============================================================================

# laypnr prices the clock pins of registers by their clocks once a weight of
# power is given, and from a weight of 1 on lines up the registers of each
# clock gate, which shortens the clock leaves
set_opt_config -area_per_power $::place_power_weight
