# ============================================================================
# repair.tcl  Electrical and setup repair after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch

estimate_parasitics -placement

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
repair_design

# Setup at the slow corner, the only one loaded, with ideal clocks
repair_timing -setup -setup_margin $setup_margin

save_stage 5_repair
