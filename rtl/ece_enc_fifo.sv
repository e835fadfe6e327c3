// ============================================================================
// ece_enc_fifo.sv  Output FIFO rows of eight words
// ============================================================================

module ece_enc_fifo #(
  parameter int ROWS = 16
) (
  input  logic                    clk,

  // Up to three words a bank each cycle, at consecutive rows
  input  logic [31:0]             port_data [8][3],
  input  logic                    port_valid [8][3],
  input  logic [$clog2(ROWS)-1:0] port_row [8][3],

  // Row read
  input  logic [$clog2(ROWS)-1:0] read_row,
  output logic [255:0]            read_data
);

  logic [255:0] rows [ROWS];

  // Each word is its own register, and at most one port meets it in a cycle
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar k = 0; k < 8; k++) begin : g_bank
      logic [2:0]  hit;
      logic [31:0] word;

      for (genvar j = 0; j < 3; j++) begin : g_port
        assign hit[j] = port_valid[k][j] && port_row[k][j] == r;
      end

      always_ff @(posedge clk) begin
        if (hit[0]) begin
          word <= port_data[k][0];
        end else if (hit[1]) begin
          word <= port_data[k][1];
        end else if (hit[2]) begin
          word <= port_data[k][2];
        end
      end

      assign rows[r][32 * k +: 32] = word;
    end
  end

  assign read_data = rows[read_row];

endmodule
