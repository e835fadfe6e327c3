// ============================================================================
// ece_rd_staging.sv  Read staging RAMs, two slots of four
// ============================================================================

module ece_rd_staging (
  input  logic         clk,
  input  logic         clk_rd,
  input  logic         rst,

  // Row write from the ingest
  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data,

  // Row read from the reader
  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [6:0]   read_row,

  // Output registers, loaded while a read waits at the RAM outputs
  input  logic [1:0]   capture,
  output logic [511:0] rows,
  output logic         busy
);

  logic [1:0] chip_enable;
  logic [1:0] write_enable;
  logic [6:0] address [2];

  // Request registers at the RAM pins
  always_ff @(posedge clk_rd) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        chip_enable[s]  <= 1'b0;
        write_enable[s] <= 1'b0;
      end else begin
        chip_enable[s]  <= (write_valid && write_slot == 1'(s)) || (read_valid && read_slot == 1'(s));
        write_enable[s] <= write_valid && write_slot == 1'(s);
      end
      if (write_valid && write_slot == 1'(s)) begin
        address[s] <= write_row;
      end else if (read_valid && read_slot == 1'(s)) begin
        address[s] <= read_row;
      end
    end
  end

  // Each slot is never written and read in one cycle
  always_ff @(posedge clk_rd) begin
    if (!rst) begin
      assert (!(write_valid && read_valid && write_slot == read_slot));
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [255:0] read_data;

    for (genvar k = 0; k < 4; k++) begin : g_ram
      ece_sram_128x64 u_ram (
        .clk          (clk),
        .chip_enable  (chip_enable[s]),
        .write_enable (write_enable[s]),
        .address      (address[s]),
        .write_data   (write_data[64 * k +: 64]),
        .read_data    (read_data[64 * k +: 64])
      );
    end

    always_ff @(posedge clk_rd) begin
      if (capture[s]) begin
        rows[256 * s +: 256] <= read_data;
      end
    end
  end

  assign busy = |chip_enable;

endmodule
