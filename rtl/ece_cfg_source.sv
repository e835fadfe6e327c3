// ============================================================================
// ece_cfg_source.sv  Configuration crossing, register side
// ============================================================================

module ece_cfg_source (
  input  logic       reg_clk,
  input  logic       reg_rst,
  input  logic       wr_enable,
  input  logic       rd_enable,
  input  logic [7:0] tmax,
  input  logic       acknowledge,
  output logic       request,
  output logic       held_wr_enable,
  output logic       held_rd_enable,
  output logic [7:0] held_tmax
);

  logic acknowledge_sync;
  logic load;

  ece_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Load only while the handshake is idle
  assign load = ~request & ~acknowledge_sync & ~reg_rst;

  // The held data has no reset, so that a reset in mid-transfer cannot change
  // it under the core. It changes only after the core has dropped its
  // acknowledge, which it does only after it has seen the request fall.
  always_ff @(posedge reg_clk) begin
    if (load) begin
      held_wr_enable <= wr_enable;
      held_rd_enable <= rd_enable;
      held_tmax      <= tmax;
    end
  end

  // Four-phase request
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

endmodule
