// ============================================================================
// ece_cfg_sink.sv  Configuration crossing, core side
// ============================================================================

module ece_cfg_sink
  import ece_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst,
  input  logic       request,
  input  logic       held_wr_enable,
  input  logic       held_rd_enable,
  input  logic [7:0] held_tmax,
  output logic       acknowledge,
  output logic       cfg_ready,
  output logic       cfg_wr_enable,
  output logic       cfg_rd_enable,
  output logic [7:0] cfg_tmax
);

  logic request_sync;
  logic take;

  ece_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = request_sync & ~acknowledge;

  // Acknowledge is held high in reset, so that a transfer already in flight
  // is not taken and the first one taken was loaded after the reset ended.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Configuration copies
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_ready     <= 1'b0;
      cfg_wr_enable <= 1'b0;
      cfg_rd_enable <= 1'b0;
      cfg_tmax      <= TMAX_RESET;
    end else if (take) begin
      cfg_ready     <= 1'b1;
      cfg_wr_enable <= held_wr_enable;
      cfg_rd_enable <= held_rd_enable;
      cfg_tmax      <= held_tmax;
    end
  end

endmodule
