// ============================================================================
// ece_reg_file.sv  Register map, sticky status and read multiplexer
// ============================================================================

module ece_reg_file
  import ece_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [15:0] wr_coded_count,
  input  logic [15:0] wr_raw_count,
  input  logic [15:0] rd_coded_count,
  input  logic [15:0] rd_raw_count,
  input  logic [10:0] words_taken,
  input  logic [10:0] words_header,
  input  logic        ready,
  input  logic [1:0]  frame_set,
  output logic        wr_enable,
  output logic        rd_enable,
  output logic [7:0]  tmax,
  output logic [31:0] read_value
);

  logic [7:0] word_address;
  logic       write_ctrl;
  logic       write_tmax;
  logic [1:0] frame_clear;
  logic [1:0] frame_sticky;

  // Bits 1 and 0 of the address are ignored
  assign word_address = {address[7:2], 2'b00};

  assign write_ctrl  = write & (word_address == ADDR_CTRL);
  assign write_tmax  = write & (word_address == ADDR_TMAX);
  assign frame_clear = write_data[1:0] & {2{write & (word_address == ADDR_STATUS)}};

  // CTRL
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      wr_enable <= 1'b0;
      rd_enable <= 1'b0;
    end else if (write_ctrl) begin
      wr_enable <= write_data[0];
      rd_enable <= write_data[1];
    end
  end

  // TMAX
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      tmax <= TMAX_RESET;
    end else if (write_tmax) begin
      tmax <= write_data[7:0];
    end
  end

  // STATUS sticky bits, where a set wins over a clear on the same edge
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      frame_sticky <= 2'b00;
    end else begin
      frame_sticky <= (frame_sticky & ~frame_clear) | frame_set;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_value[0] = wr_enable;
        read_value[1] = rd_enable;
      end
      ADDR_TMAX: begin
        read_value[7:0] = tmax;
      end
      ADDR_STATUS: begin
        read_value[1:0] = frame_sticky;
        read_value[8]   = ready;
      end
      ADDR_WR_COUNT: begin
        read_value = {wr_raw_count, wr_coded_count};
      end
      ADDR_RD_COUNT: begin
        read_value = {rd_raw_count, rd_coded_count};
      end
      ADDR_RD_WORDS: begin
        read_value[10:0]  = words_taken;
        read_value[26:16] = words_header;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

endmodule
