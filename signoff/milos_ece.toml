# ============================================================================
# milos_ece.toml  Sign-off configuration of the milos_ece level
# ============================================================================

include = "signoff/milos_ece.limits.toml"
design  = "design.json"

# About 140,000 placed cells and 440,000 fill cells take several times the
# default time of each tool
patience = 3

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

# Release 1.1 holds standard-cell power 10% below release 1.0's 50.15 mW
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 45.1
