// ============================================================================
// ICGx2_ASAP7_75t_L.sv  Clock gate model for simulation
// ============================================================================

`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
