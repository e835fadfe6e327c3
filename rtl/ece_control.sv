// ============================================================================
// ece_control.sv  Register port and clock-domain crossings
// ============================================================================

module ece_control (
  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_ports,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core clock and reset
  input  logic        clk,
  input  logic        core_rst,

  // Configuration for both paths
  output logic        cfg_ready,
  output logic        cfg_wr_enable,
  output logic        cfg_rd_enable,
  output logic [7:0]  cfg_tmax,

  // Block events and word counts
  input  logic        wr_evt_coded,
  input  logic        wr_evt_raw,
  input  logic        wr_evt_frame,
  input  logic        rd_evt_coded,
  input  logic        rd_evt_raw,
  input  logic        rd_evt_frame,
  input  logic [10:0] rd_words_taken,
  input  logic [10:0] rd_words_header
);

  // Register side
  logic        write;
  logic [31:0] read_value;
  logic        wr_enable;
  logic        rd_enable;
  logic [7:0]  tmax;
  logic [15:0] wr_coded_count;
  logic [15:0] wr_raw_count;
  logic [15:0] rd_coded_count;
  logic [15:0] rd_raw_count;
  logic [10:0] words_taken;
  logic [10:0] words_header;
  logic        ready;
  logic [1:0]  frame_set;

  // Configuration crossing
  logic        cfg_request;
  logic        cfg_acknowledge;
  logic        held_wr_enable;
  logic        held_rd_enable;
  logic [7:0]  held_tmax;

  // Status crossing
  logic        status_request;
  logic        status_acknowledge;
  logic [15:0] held_wr_coded;
  logic [15:0] held_wr_raw;
  logic [15:0] held_rd_coded;
  logic [15:0] held_rd_raw;
  logic [10:0] held_words_taken;
  logic [10:0] held_words_header;
  logic        held_ready;
  logic [1:0]  held_frame;

  ece_reg_access u_reg_access (
    .reg_clk       (reg_clk),
    .reg_rst_ports (reg_rst_ports),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .read_value    (read_value),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .write         (write)
  );

  ece_reg_file u_reg_file (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .write          (write),
    .address        (reg_addr),
    .write_data     (reg_wdata),
    .wr_coded_count (wr_coded_count),
    .wr_raw_count   (wr_raw_count),
    .rd_coded_count (rd_coded_count),
    .rd_raw_count   (rd_raw_count),
    .words_taken    (words_taken),
    .words_header   (words_header),
    .ready          (ready),
    .frame_set      (frame_set),
    .wr_enable      (wr_enable),
    .rd_enable      (rd_enable),
    .tmax           (tmax),
    .read_value     (read_value)
  );

  ece_cfg_source u_cfg_source (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .wr_enable      (wr_enable),
    .rd_enable      (rd_enable),
    .tmax           (tmax),
    .acknowledge    (cfg_acknowledge),
    .request        (cfg_request),
    .held_wr_enable (held_wr_enable),
    .held_rd_enable (held_rd_enable),
    .held_tmax      (held_tmax)
  );

  ece_cfg_sink u_cfg_sink (
    .clk            (clk),
    .core_rst       (core_rst),
    .request        (cfg_request),
    .held_wr_enable (held_wr_enable),
    .held_rd_enable (held_rd_enable),
    .held_tmax      (held_tmax),
    .acknowledge    (cfg_acknowledge),
    .cfg_ready      (cfg_ready),
    .cfg_wr_enable  (cfg_wr_enable),
    .cfg_rd_enable  (cfg_rd_enable),
    .cfg_tmax       (cfg_tmax)
  );

  ece_status_source u_status_source (
    .clk               (clk),
    .core_rst          (core_rst),
    .ready             (cfg_ready),
    .wr_evt_coded      (wr_evt_coded),
    .wr_evt_raw        (wr_evt_raw),
    .wr_evt_frame      (wr_evt_frame),
    .rd_evt_coded      (rd_evt_coded),
    .rd_evt_raw        (rd_evt_raw),
    .rd_evt_frame      (rd_evt_frame),
    .rd_words_taken    (rd_words_taken),
    .rd_words_header   (rd_words_header),
    .acknowledge       (status_acknowledge),
    .request           (status_request),
    .held_wr_coded     (held_wr_coded),
    .held_wr_raw       (held_wr_raw),
    .held_rd_coded     (held_rd_coded),
    .held_rd_raw       (held_rd_raw),
    .held_words_taken  (held_words_taken),
    .held_words_header (held_words_header),
    .held_ready        (held_ready),
    .held_frame        (held_frame)
  );

  ece_status_sink u_status_sink (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .request           (status_request),
    .held_wr_coded     (held_wr_coded),
    .held_wr_raw       (held_wr_raw),
    .held_rd_coded     (held_rd_coded),
    .held_rd_raw       (held_rd_raw),
    .held_words_taken  (held_words_taken),
    .held_words_header (held_words_header),
    .held_ready        (held_ready),
    .held_frame        (held_frame),
    .acknowledge       (status_acknowledge),
    .wr_coded_count    (wr_coded_count),
    .wr_raw_count      (wr_raw_count),
    .rd_coded_count    (rd_coded_count),
    .rd_raw_count      (rd_raw_count),
    .words_taken       (words_taken),
    .words_header      (words_header),
    .ready             (ready),
    .frame_set         (frame_set)
  );

endmodule
