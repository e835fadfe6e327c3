// ============================================================================
// ece_status_sink.sv  Status crossing, register side
// ============================================================================

module ece_status_sink (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        request,
  input  logic [15:0] held_wr_coded,
  input  logic [15:0] held_wr_raw,
  input  logic [15:0] held_rd_coded,
  input  logic [15:0] held_rd_raw,
  input  logic [10:0] held_words_taken,
  input  logic [10:0] held_words_header,
  input  logic        held_ready,
  input  logic [1:0]  held_frame,
  output logic        acknowledge,
  output logic [15:0] wr_coded_count,
  output logic [15:0] wr_raw_count,
  output logic [15:0] rd_coded_count,
  output logic [15:0] rd_raw_count,
  output logic [10:0] words_taken,
  output logic [10:0] words_header,
  output logic        ready,
  output logic [1:0]  frame_set
);

  logic request_sync;
  logic take;

  ece_sync u_request_sync (
    .clk      (reg_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = request_sync & ~acknowledge;

  // Acknowledge is held high in reset, so that the core drops a transfer in
  // flight and sends a fresh one once the reset has ended.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Status copies
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      wr_coded_count <= '0;
      wr_raw_count   <= '0;
      rd_coded_count <= '0;
      rd_raw_count   <= '0;
      words_taken    <= '0;
      words_header   <= '0;
      ready          <= 1'b0;
    end else if (take) begin
      wr_coded_count <= held_wr_coded;
      wr_raw_count   <= held_wr_raw;
      rd_coded_count <= held_rd_coded;
      rd_raw_count   <= held_rd_raw;
      words_taken    <= held_words_taken;
      words_header   <= held_words_header;
      ready          <= held_ready;
    end
  end

  // Sticky bits are set on the take edge
  assign frame_set = held_frame & {2{take}};

endmodule
