# ============================================================================
# settings.tcl  Layout settings of milos_ece by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design      milos_ece
set platform    $::env(FLOW_HOME)/platforms/asap7
set results     $::env(FLOW_RESULTS)
set reports     $results/reports
set netlist     $::env(FLOW_NETLIST)
set sdc_file    $::env(FLOW_SDC)
set threads     8

set_thread_count $threads

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef]

# Slow corner, SS 0.63 V 100 C, for every Vt that synthesis may use
set lib_files {}
foreach vt {L R SL} {
  lappend lib_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
lappend lib_files \
  $platform/lib/NLDM/fakeram7_128x64.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib

# Weak sizes stay out as in the platform, and flops and clock gates stay LVT
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            asap7sc7p5t
set utilization     0.62
set aspect_ratio    1.5
set core_margin     2.16
set write_share     0.61

# Core width and height in um, fixed at RTL freeze from the synthesized
# area of 16,765 um2 at 62% and a ratio of 1.5
set frozen_core     {182.034 273.24}

# Macros lie on a 2.16 um grid, a common multiple of the row height (0.27)
# and the M4 track pitch (0.048), so rows and pin tracks line up on both
# orientations.
set macro_grid      2.16
set halo_x          1.08
set halo_y          1.08

#                 group        master             columns  per column
set macro_columns {
                  write_stage  fakeram7_128x64    2        6
                  lane_table   fakeregfile_64x64  4        4
                  read_stage   fakeram7_128x64    2        4
}

# Channels between facing columns, and the gap between column backs
set stage_channel   16.20
set lane_channel    21.60
set back_gap        2.16
set ingest_share    0.50
set read_channel    16.20
set read_east_share 0.14

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_side  M4
set pin_layer_end   M5
set pin_corner_gap  4.32
set pin_clock_gap   2.16
set register_span   0.40

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 stands at half the platform's pitch and M7 to M9 at four times the
# density of a first trial. Sign-off read 3.4% of drop on VDD and 3.7% on VSS
# at the lane tables with M7 at a 10.8 um pitch (run 6), so M7 went to 5.4 um
# and the macros got M5 straps of their own at 1.08 um.
#                layer  width  spacing  pitch   offset
set grid_straps {
                 M5     0.120  0.072    2.70    0.300
                 M6     0.288  0.096    5.40    0.513
                 M7     0.544  0.544    5.40    2.000
                 M8     1.600  1.600    21.60   4.000
                 M9     1.600  1.600    21.60   4.000
}
set macro_straps {
                 M5     0.120  0.072    1.08    0.300
}
set grid_rail_width 0.018
set grid_pin_layers {M8 M9}

# Cut pitches that keep pdngen's via arrays within the cut spacing rules
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.65
set place_seed      1

# Weight of power against area in placement, in percent of area for 1% of
# power. From 1 on, the placer lines up the registers of each clock gate,
# which keeps the leaves of the clock tree short.
set place_power_weight 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every square of logic gets each spare gate type, a spare scan flop on each
# clock and a tie cell for their inputs. Sets are repeated in each square
# until the spares reach spare_share of the placed cell area, which leaves
# room for the growth of the cell area through the tree and hold repair.
set spare_square    25.0
set spare_share     0.026
set spare_gates {
  INVx2_ASAP7_75t_L   BUFx2_ASAP7_75t_L   NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L  OR2x2_ASAP7_75t_L   AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L  XNOR2x2_ASAP7_75t_L
}
set spare_flop      SDFHx1_ASAP7_75t_L
set spare_clocks    {clk reg_clk}
set spare_tie       TIELOx1_ASAP7_75t_L

# Extra XOR and XNOR gates beside the register port and the decoder's word
# counters, where the sticky word-count status of a later revision will go
#                  registers                        XOR  XNOR
set spare_extra {
                   u_control.u_reg_access.*         6    6
                   u_rd.u_control.words_taken*      12   12
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains     16
set scan_out_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Clocks keep their own trees. The asynchronous reset inputs always get a
# buffer ahead of their synchronizers, because the sign-off port check counts
# a synchronizer's first stage as logic.
set port_buffer      BUFx4_ASAP7_75t_L
set unbuffered_ports {clk reg_clk}
set buffered_ports   {rst_n reg_rst_n}

set setup_margin    0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers   {M2 M7}
set clock_layers    {M4 M7}

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average, which is over twice the resistance of M5.
set clock_wire_layer M5

# ----------------------------------------------------------------------------
# ECO and fill
# ----------------------------------------------------------------------------

# The routed ECO repairs to a small margin, which sign-off's own parasitics
# may take back. Its hold margin covers the 1.2 ps by which sign-off read
# hold worse than the extracted ECO in run 8, on top of the 8 ps of hold
# uncertainty that the constraints already hold.
set eco_setup_margin 3
set eco_hold_margin  2

# Hold buffers of the repair before routing are taken out where the hold
# slack through them would keep this much without them. In run 29, 6,427 of
# 6,821 had more than that to spare on the routed clock.
set hold_takeback_margin 6

# Cells of the data paths move to the next higher threshold in passes, each
# taking the cells whose slack exceeds its bound in ps
set vt_slack_bounds  {60 30 15 8 4}

# The recovery keeps every path this much above the ECO's setup margin, or at
# its start where that was less. Sign-off's parasitics made a path of run 28
# 5.5 ps slower than the flow's extraction, and it failed by 2.5 ps from the
# 3 ps margin.
set vt_setup_reserve 6

# Synchronizer stages keep their LVT flops, whose faster resolution the
# crossings were planned with
set vt_kept_cells    {*sync.stage*}

# The metal-only A1 edit loads these registers' outputs with spare gates and
# their wires, and puts gates ahead of some of them, where no cell may
# change. They keep their cells through the recovery, and each path from and
# to them keeps this much setup slack above the ECO's margin, or its start
# where that was less. The edit also reads the load enable of the held status
# data, so the paths to that clock gate keep the same. On the release 1.1
# database the edit's clear gate, its wire and the pending bit's gate took
# 91 ps after that enable.
set respin_registers {
  u_wr.u_builder.size* u_wr.u_builder.build_coded*
  u_rd.u_control.evt_coded* u_rd.u_control.words_taken* u_rd.u_control.words_header*
  u_core_reset.logic_reset* u_control.u_status_source.held_frame*
  u_control.u_status_sink.* u_control.u_reg_access.reg_rdata* u_control.u_reg_file.*
}
set respin_enable_registers {u_control.u_status_source.held_frame*}
set respin_setup_reserve    100

# Port paths keep this much above the ECO's margin, because sign-off times
# each corner alone and can choose another reference register for the
# budgets than the flow, whose sessions hold both corners
set port_setup_reserve   10

# Floors may be missed by this much in ps, which swapped cells' pin loads on
# paths that hold none of them can take
set floor_tolerance      0.5

# Each pass takes swaps back in rounds, at most this many, on up to this many
# late setup endpoints a round. With 20 rounds of 2,000 endpoints the passes
# at 15, 8 and 4 ps had not converged on the first layout of the corrected
# reader, and were taken back whole; 60 rounds of 10,000 let all five end
# within their floors.
set vt_rounds            60
set vt_late_paths        10000

# On a late setup path, the swapped cells go back one by one, slowest stage
# first, until their stage delays times this share cover the shortfall and
# 1 ps. The share stands for the delay that a cell gains from the next
# higher threshold. Taking back every swapped cell of the path kept 33,626
# swaps of the first layout of the corrected reader; this kept 40,682, and
# took the standard cells at full load from 74.32 to 73.79 mW.
set vt_takeback_share    0.2
set filler_cells     {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Fast corner, FF 0.77 V 0 C, for hold. The macros have one view, which
# serves both corners under their 10% derate.
set fast_lib_files [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's skew bound is 45 ps. At 30 ps the built tree stopped at 31.3 ps
# on every placement, and on some the builder drove each small clock gate's
# registers through its own buffers, with 2,100 to 2,400 buffers against
# 600 to 800. The port registers are held to 34 ps at sign-off on their own.
# The builder aims its slew at the slow corner, and sign-off's bar of 60 ps
# is at the typical one. An aim of 60 ps made some placements size most
# clock gates up to the DC cells and buffer their leaves (1,293 buffers
# against 797 at 70 ps, whose registers read 39 ps at TT before routing).
set clock_buffer    BUFx12_ASAP7_75t_L
set clock_max_skew  45
set clock_max_slew  70

# Hold after the tree is repaired with estimated wires. In run 8 the fast
# corner's worst hold fell by 1.2 ps from the estimate to extraction.
set hold_margin     2

# SRAM clock pins hang on ungated taps that lead the registers' mean arrival
# by about 80 ps at the slow corner, some 45 ps at the fast one, which covers
# the SRAMs' 50 ps input hold less a flop's clock-to-output
set sram_clock_pins {clk wclk rclk}
set sram_clock_lead 80
