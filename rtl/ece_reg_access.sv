// ============================================================================
// ece_reg_access.sv  Register port request and acknowledge
// ============================================================================

module ece_reg_access (
  input  logic        reg_clk,
  input  logic        reg_rst_ports,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [31:0] read_value,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        write
);

  logic access;

  // One access for each rising edge of the acknowledge
  assign access = reg_req & ~reg_ack & ~reg_rst_ports;
  assign write  = access & reg_we;

  always_ff @(posedge reg_clk) begin
    if (reg_rst_ports) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // Read data holds until the next read
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (access & ~reg_we) begin
      reg_rdata <= read_value;
    end
  end

endmodule
