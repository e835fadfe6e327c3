# ============================================================================
# milos_ece_a1.toml  Sign-off configuration of stepping A1
# ============================================================================

# The ECO writes the spare counts and the spare flop of the held status data
# into its own include
include  = ["signoff/milos_ece.limits.toml", "$a1_layout/reports/a1_signoff.toml"]
design   = "build/a1/milos_ece_a1.json"
patience = 3

# The routed A0 database that the ECO starts from, and the A1 layout
[vars]
a0_dir    = "build/flow"
a1_layout = "build/a1_layout"

[files]
synth = "build/a1_syn/milos_ece.v"
def   = "$a1_layout/milos_ece_final.def"
gds   = "$a1_layout/milos_ece.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The layer check of [frozen] counts every new V1 via on an M1 pin as a change
# of M1, and the new wires need such vias, so M1 itself is compared on the
# GDS by make a1_compare.
[frozen]
start  = "$a0_dir/milos_ece_final.def"
keep   = ["placement", "base_layers", "pins", "outline"]
reason = "stepping A1 is a metal-only change on the routed A0 database, with every cell, fill and M1 shape in place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the edits touch (a1_nets.rpt), 33 for the limit and 75 for
# the word count error
[[goal]]
figure = "nets_rerouted"
max = 108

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_core_reset.u_sync.stage1", "u_reg_reset.u_sync.stage1"]
reason = "asynchronous reset inputs, each synchronized on both edges in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_cfg_source.request", "u_control.u_cfg_sink.acknowledge", "u_control.u_status_source.request", "u_control.u_status_sink.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_cfg_source.held_*"]
reason = "configuration held data, loaded only while the handshake is idle and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_status_source.held_*"]
reason = "status held data, loaded only while the handshake is idle and taken under the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words and only the low byte of a write is defined by the register map"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift only. In func they carry
# no data, and they are held to the memory-controller budget on clk and the
# register-port budget on reg_clk.
[[timing.port]]
name      = ["scan_in[16]", "scan_out[16]"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
