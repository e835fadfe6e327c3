// ============================================================================
// ece_wr_wake.sv  Write path root clock gate and fabric ready
// ============================================================================

module ece_wr_wake (
  input  logic       clk,
  input  logic       rst_ports,
  input  logic       gate_hold,
  input  logic       gate_test_enable,

  // Configuration
  input  logic [7:0] cfg_tmax,
  output logic [7:0] ready_tmax,

  // Fabric handshake
  input  logic       fab_wr_tvalid,
  output logic       fab_wr_tready,
  output logic       valid_seen,
  output logic       ready_seen,

  // Gated branch
  input  logic       accept_allowed,
  input  logic       busy,
  output logic       gate_open,
  output logic       clk_wr
);

  logic gate_enable;
  logic wake;

  // tvalid port register, at the pin and on the ungated clock
  always_ff @(posedge clk) begin
    valid_seen <= fab_wr_tvalid;
  end

  // tready only rises together with the gate enable, so every edge on which a
  // beat can transfer also reaches the gated registers
  assign wake = valid_seen | busy;

  always_ff @(posedge clk) begin
    if (rst_ports) begin
      fab_wr_tready <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      fab_wr_tready <= accept_allowed & wake;
      ready_seen    <= fab_wr_tready;
    end
  end

  // TMAX is sampled on the edge that loads tready, in the cycle whose enable
  // decides it. A first beat then always takes the maximum of the same
  // configuration transfer that let it in.
  always_ff @(posedge clk) begin
    ready_tmax <= cfg_tmax;
  end

  // Enable flop beside the gate
  always_ff @(posedge clk) begin
    gate_enable <= gate_hold | wake | fab_wr_tready;
  end

  assign gate_open = gate_enable;

  ece_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_wr)
  );

  // Accepted beats and the edge after them are clocked
  always_ff @(posedge clk) begin
    if (!rst_ports && fab_wr_tvalid && fab_wr_tready) begin
      assert (gate_enable);
    end
    if (!rst_ports && valid_seen && ready_seen) begin
      assert (gate_enable);
    end
  end

endmodule
