# ============================================================================
# milos_ece_func.sdc  Functional mode constraints of milos_ece
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 680  [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and test mode are off in functional operation, so every clock gate
# follows its own enable and the scan inputs of the flops are not selected.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set fabric_inputs     [get_ports -filter "direction == input"  fab_*]
set fabric_outputs    [get_ports -filter "direction == output" fab_*]
set memory_inputs     [get_ports -filter "direction == input"  mc_*]
set memory_outputs    [get_ports -filter "direction == output" mc_*]
set register_inputs   [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs  [get_ports {reg_ack reg_rdata*}]

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_clk reg_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $memory_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs

set_load 3 $fabric_outputs
set_load 8 $memory_outputs
set_load 5 $register_outputs
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Fabric streams, west edge
set_input_delay  {*}$core_edge -max 270 $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max 270 $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs

# Memory-controller streams, east edge
set_input_delay  {*}$core_edge -max 340 $memory_inputs
set_input_delay  {*}$core_edge -min 0   $memory_inputs
set_output_delay {*}$core_edge -max 340 $memory_outputs
set_output_delay {*}$core_edge -min 0   $memory_outputs

# Register port, north edge
set_input_delay  {*}$register_edge -max 1800 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 1800 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and reach only the first stage of
# their synchronizers. The wire is bounded to one core period, and hold is not
# checked because the synchronizer resolves either edge.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Configuration and status cross as held data
# behind synchronized handshakes, so each path is bounded to one core period
# to keep its skew within the handshake, and hold is not checked.
set_max_delay 680 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry no functional data, and with scan_en held at 0 the scan
# inputs select nothing. Chains 0 to 15 are on clk and chain 16 on reg_clk, so
# each port keeps the budget of its clock's widest interface.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set register_scan_input   [get_ports {scan_in[16]}]
set register_scan_output  [get_ports {scan_out[16]}]

set_input_delay  {*}$core_edge     -max 340  $core_scan_inputs
set_input_delay  {*}$core_edge     -min 0    $core_scan_inputs
set_output_delay {*}$core_edge     -max 340  $core_scan_outputs
set_output_delay {*}$core_edge     -min 0    $core_scan_outputs
set_input_delay  {*}$register_edge -max 1800 $register_scan_input
set_input_delay  {*}$register_edge -min 0    $register_scan_input
set_output_delay {*}$register_edge -max 1800 $register_scan_output
set_output_delay {*}$register_edge -min 0    $register_scan_output
