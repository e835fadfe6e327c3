// ============================================================================
// ece_reset_ctrl.sv  Reset synchronizer and two-step reset sequence
// ============================================================================

module ece_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_ports,
  output logic rst_logic,
  output logic gate_hold
);

  localparam int HOLD_CYCLES = 8;

  logic       rst_n_sync;
  logic       reset_active;
  logic       logic_reset;
  logic [3:0] hold_count;

  // Both edges of rst_n are synchronized
  ece_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign reset_active = ~rst_n_sync;

  // Logic reset one cycle behind the port reset
  always_ff @(posedge clk) begin
    logic_reset <= reset_active;
  end

  // Clock gate hold after release
  always_ff @(posedge clk) begin
    if (reset_active) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // Port reset spans the logic reset on both ends
  assign rst_ports = reset_active | logic_reset;
  assign rst_logic = logic_reset;
  assign gate_hold = reset_active | (hold_count != 4'd0);

endmodule
