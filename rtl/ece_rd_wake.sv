// ============================================================================
// ece_rd_wake.sv  Read path root clock gate and memory-side ready
// ============================================================================

module ece_rd_wake (
  input  logic clk,
  input  logic rst_ports,
  input  logic gate_hold,
  input  logic gate_test_enable,

  // Memory-controller handshake
  input  logic mc_rd_tvalid,
  output logic mc_rd_tready,
  output logic valid_seen,
  output logic ready_seen,

  // Gated branch
  input  logic accept_allowed,
  input  logic busy,
  output logic gate_open,
  output logic clk_rd
);

  logic gate_enable;
  logic wake;

  // tvalid port register, at the pin and on the ungated clock
  always_ff @(posedge clk) begin
    valid_seen <= mc_rd_tvalid;
  end

  assign wake = valid_seen | busy;

  // tready rises only with the gate enable, and the gate stays open for the
  // cycle after it, which clocks the beat out of the port register
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      mc_rd_tready <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      mc_rd_tready <= accept_allowed & wake;
      ready_seen   <= mc_rd_tready;
    end
  end

  // Enable flop beside the gate
  always_ff @(posedge clk) begin
    gate_enable <= gate_hold | wake | mc_rd_tready;
  end

  assign gate_open = gate_enable;

  ece_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_rd)
  );

  // Every accepted beat and the edge after it reach the gated registers
  always_ff @(posedge clk) begin
    if (!rst_ports && mc_rd_tvalid && mc_rd_tready) begin
      assert (gate_enable);
    end
    if (!rst_ports && valid_seen && ready_seen) begin
      assert (gate_enable);
    end
  end

endmodule
