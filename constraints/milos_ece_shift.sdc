# ============================================================================
# milos_ece_shift.sdc  Scan shift mode constraints of milos_ece
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en and test_mode at 1, so every clock gate passes its
# clock through the test enable and the flops load from their scan inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Ports by clock
# ----------------------------------------------------------------------------

# Chains 0 to 15 shift on clk and chain 16 on reg_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs       [get_ports [concat fab_wr_tdata* fab_wr_tvalid fab_wr_tlast fab_rd_tready \
                                         mc_rd_tdata* mc_rd_tvalid mc_rd_tlast mc_wr_tready $core_scan_in]]
set core_outputs      [get_ports [concat fab_wr_tready fab_rd_tdata* fab_rd_tvalid fab_rd_tlast \
                                         mc_wr_tdata* mc_wr_tvalid mc_wr_tlast mc_rd_tready $core_scan_out]]
set register_inputs   [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set register_outputs  [get_ports {reg_ack reg_rdata* scan_out[16]}]

# The tester drives and loads every port alike
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$register_edge -max 4000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 4000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n stay asynchronous in shift and reach only the first
# stage of their synchronizers. The wire is bounded as in functional mode,
# and hold is not checked because the synchronizer resolves either edge.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The two shift clocks come from separate tester pins and no chain mixes
# them. Functional crossings keep the bound of functional mode, and hold is
# not checked on them.
set_max_delay 680 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
