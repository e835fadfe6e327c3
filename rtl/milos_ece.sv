// ============================================================================
// milos_ece.sv  BF16 exponent compression engine top level
// ============================================================================

module milos_ece (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Fabric write stream
  input  logic [255:0] fab_wr_tdata,
  input  logic         fab_wr_tvalid,
  input  logic         fab_wr_tlast,
  output logic         fab_wr_tready,

  // Fabric read stream
  output logic [255:0] fab_rd_tdata,
  output logic         fab_rd_tvalid,
  output logic         fab_rd_tlast,
  input  logic         fab_rd_tready,

  // Memory-controller write stream
  output logic [255:0] mc_wr_tdata,
  output logic         mc_wr_tvalid,
  output logic         mc_wr_tlast,
  input  logic         mc_wr_tready,

  // Memory-controller read stream
  input  logic [255:0] mc_rd_tdata,
  input  logic         mc_rd_tvalid,
  input  logic         mc_rd_tlast,
  output logic         mc_rd_tready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic core_rst_ports;
  logic core_rst;
  logic core_gate_hold;
  logic reg_rst_ports;
  logic reg_rst;

  ece_reset_ctrl u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_ports  (core_rst_ports),
    .rst_logic  (core_rst),
    .gate_hold  (core_gate_hold)
  );

  ece_reset_ctrl u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_ports  (reg_rst_ports),
    .rst_logic  (reg_rst),
    .gate_hold  ()
  );

  // Clock gates pass the clock in shift and in test mode
  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  // Register port and crossings
  logic        cfg_ready;
  logic        cfg_wr_enable;
  logic        cfg_rd_enable;
  logic [7:0]  cfg_tmax;
  logic        wr_evt_coded;
  logic        wr_evt_raw;
  logic        wr_evt_frame;
  logic        rd_evt_coded;
  logic        rd_evt_raw;
  logic        rd_evt_frame;
  logic [10:0] rd_words_taken;
  logic [10:0] rd_words_header;

  ece_control u_control (
    .reg_clk          (reg_clk),
    .reg_rst_ports    (reg_rst_ports),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .core_rst         (core_rst),
    .cfg_ready        (cfg_ready),
    .cfg_wr_enable    (cfg_wr_enable),
    .cfg_rd_enable    (cfg_rd_enable),
    .cfg_tmax         (cfg_tmax),
    .wr_evt_coded     (wr_evt_coded),
    .wr_evt_raw       (wr_evt_raw),
    .wr_evt_frame     (wr_evt_frame),
    .rd_evt_coded     (rd_evt_coded),
    .rd_evt_raw       (rd_evt_raw),
    .rd_evt_frame     (rd_evt_frame),
    .rd_words_taken   (rd_words_taken),
    .rd_words_header  (rd_words_header)
  );

  // Write path
  ece_wr_path u_wr (
    .clk              (clk),
    .rst_ports        (core_rst_ports),
    .rst              (core_rst),
    .gate_hold        (core_gate_hold),
    .gate_test_enable (gate_test_enable),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_wr_enable),
    .cfg_tmax         (cfg_tmax),
    .fab_wr_tdata     (fab_wr_tdata),
    .fab_wr_tvalid    (fab_wr_tvalid),
    .fab_wr_tlast     (fab_wr_tlast),
    .fab_wr_tready    (fab_wr_tready),
    .mc_wr_tdata      (mc_wr_tdata),
    .mc_wr_tvalid     (mc_wr_tvalid),
    .mc_wr_tlast      (mc_wr_tlast),
    .mc_wr_tready     (mc_wr_tready),
    .evt_coded        (wr_evt_coded),
    .evt_raw          (wr_evt_raw),
    .evt_frame        (wr_evt_frame)
  );

  // Read path
  ece_rd_path u_rd (
    .clk              (clk),
    .rst_ports        (core_rst_ports),
    .rst              (core_rst),
    .gate_hold        (core_gate_hold),
    .gate_test_enable (gate_test_enable),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_rd_enable),
    .mc_rd_tdata      (mc_rd_tdata),
    .mc_rd_tvalid     (mc_rd_tvalid),
    .mc_rd_tlast      (mc_rd_tlast),
    .mc_rd_tready     (mc_rd_tready),
    .fab_rd_tdata     (fab_rd_tdata),
    .fab_rd_tvalid    (fab_rd_tvalid),
    .fab_rd_tlast     (fab_rd_tlast),
    .fab_rd_tready    (fab_rd_tready),
    .evt_coded        (rd_evt_coded),
    .evt_raw          (rd_evt_raw),
    .evt_frame        (rd_evt_frame),
    .words_taken      (rd_words_taken),
    .words_header     (rd_words_header)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
