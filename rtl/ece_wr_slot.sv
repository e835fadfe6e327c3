// ============================================================================
// ece_wr_slot.sv  One staging slot of four RAMs
// ============================================================================

module ece_wr_slot (
  input  logic         clk,
  input  logic         ram_clk,
  input  logic         rst,

  // Ingest writes
  input  logic         write_valid,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data,

  // Encoder reads
  input  logic         exponent_read,
  input  logic [6:0]   exponent_row,
  input  logic         exponent_capture,
  input  logic         sign_read,
  input  logic [6:0]   sign_row,
  input  logic         sign_capture,

  output logic [127:0] exponents,
  output logic [127:0] sign_mantissas,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // RAM pin registers
  // --------------------------------------------------------------------------

  logic       exponent_enable;
  logic [6:0] exponent_address;
  logic       sign_enable;
  logic [6:0] sign_address;
  logic       write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_enable <= 1'b0;
      sign_enable     <= 1'b0;
      write_enable    <= 1'b0;
    end else begin
      exponent_enable <= write_valid | exponent_read;
      sign_enable     <= write_valid | sign_read;
      write_enable    <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid || exponent_read) begin
      exponent_address <= write_valid ? write_row : exponent_row;
    end
    if (write_valid || sign_read) begin
      sign_address <= write_valid ? write_row : sign_row;
    end
  end

  // --------------------------------------------------------------------------
  // RAMs
  // --------------------------------------------------------------------------

  logic [63:0] exponent_lower;
  logic [63:0] exponent_upper;
  logic [63:0] sign_lower;
  logic [63:0] sign_upper;

  ece_sram_128x64 u_exponent_lower (
    .clk          (ram_clk),
    .chip_enable  (exponent_enable),
    .write_enable (write_enable),
    .address      (exponent_address),
    .write_data   (write_data[63:0]),
    .read_data    (exponent_lower)
  );

  ece_sram_128x64 u_exponent_upper (
    .clk          (ram_clk),
    .chip_enable  (exponent_enable),
    .write_enable (write_enable),
    .address      (exponent_address),
    .write_data   (write_data[127:64]),
    .read_data    (exponent_upper)
  );

  ece_sram_128x64 u_sign_lower (
    .clk          (ram_clk),
    .chip_enable  (sign_enable),
    .write_enable (write_enable),
    .address      (sign_address),
    .write_data   (write_data[191:128]),
    .read_data    (sign_lower)
  );

  ece_sram_128x64 u_sign_upper (
    .clk          (ram_clk),
    .chip_enable  (sign_enable),
    .write_enable (write_enable),
    .address      (sign_address),
    .write_data   (write_data[255:192]),
    .read_data    (sign_upper)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (exponent_capture) begin
      exponents <= {exponent_upper, exponent_lower};
    end
    if (sign_capture) begin
      sign_mantissas <= {sign_upper, sign_lower};
    end
  end

  assign busy = exponent_enable | sign_enable;

endmodule
