# ============================================================================
# milos_ece.toml  Sign-off configuration of the milos_ece level
# ============================================================================

include = "signoff/milos_ece.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/milos_ece.v"
def   = "build/flow/milos_ece_final.def"
gds   = "build/flow/milos_ece.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/milos_ece_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/milos_ece_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
