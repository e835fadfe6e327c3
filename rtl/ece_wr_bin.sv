// ============================================================================
// ece_wr_bin.sv  Exponent to bin against the tensor maximum
// ============================================================================

module ece_wr_bin (
  input  logic [7:0] exponent,
  input  logic [7:0] tmax,
  output logic [5:0] bin
);

  import ece_pkg::*;

  logic [8:0] offset;

  assign offset = {1'b0, tmax} - {1'b0, exponent};

  always_comb begin
    if (exponent == 8'd0) begin
      bin = 6'(BIN_ZERO);
    end else if (!offset[8] && offset[7:0] <= 8'd61) begin
      bin = offset[5:0];
    end else begin
      bin = 6'(BIN_ESCAPE);
    end
  end

endmodule
