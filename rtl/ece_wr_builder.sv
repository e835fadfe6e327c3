// ============================================================================
// ece_wr_builder.sv  Code lengths, canonical codes and table writes
// ============================================================================

module ece_wr_builder (
  input  logic         clk,
  input  logic         rst,

  // Histogram of the next block
  input  logic [767:0] counts,
  input  logic         counts_valid,
  output logic         counts_release,

  // Encoder handshakes
  input  logic         lengths_taken,
  input  logic [1:0]   half_busy,

  // Results
  output logic [255:0] lengths,
  output logic         build_done,
  output logic         build_coded,
  output logic         build_half,

  // Shared table write registers
  output logic         table_write,
  output logic [5:0]   table_address,
  output logic [12:0]  table_entry,
  output logic         table_upper,
  output logic         table_lower,

  output logic         busy
);

  import ece_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    COUNT,
    DRAIN,
    ESCAPE,
    SIZE,
    DECIDE,
    FIRST,
    CODE,
    WAIT,
    WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  group;
  logic [2:0]  step;
  logic [5:0]  bin;
  logic        lengths_pending;
  logic        half;

  logic [15:0] size;
  logic [11:0] escape_total;
  logic [3:0]  escape_length;
  logic [7:0]  escape_code;
  logic [6:0]  length_count [8];
  logic [8:0]  next_code [8];
  logic [6:0]  code_half;
  logic [3:0]  escape_length_of;
  logic [3:0]  write_length;
  logic [2:0]  write_index;
  logic        write_coded;

  // --------------------------------------------------------------------------
  // Count pass, four bins a cycle in three stages
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [3:0]  read_group;
  logic [11:0] read_count [4];

  logic        bin_valid;
  logic [3:0]  bin_length [4];
  logic [11:0] bin_product [4];
  logic [2:0]  bin_escape [4];

  logic [3:0]  length_of [4];
  logic [11:0] product_of [4];
  logic [2:0]  escape_of [4];

  always_ff @(posedge clk) begin
    if (state == COUNT) begin
      read_group <= group;
      for (int j = 0; j < 4; j++) begin
        read_count[j] <= counts[12 * (4 * group + j) +: 12];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [11:0] count;
      logic        escape_bin;
      logic        coded;
      count      = read_count[j];
      escape_bin = read_group == 4'd15 && j == 3;
      coded      = !escape_bin && count >= 12'd8;
      casez (count[11:3])
        9'b1????????: length_of[j] = 4'd1;
        9'b01???????: length_of[j] = 4'd1;
        9'b001??????: length_of[j] = 4'd2;
        9'b0001?????: length_of[j] = 4'd3;
        9'b00001????: length_of[j] = 4'd4;
        9'b000001???: length_of[j] = 4'd5;
        9'b0000001??: length_of[j] = 4'd6;
        9'b00000001?: length_of[j] = 4'd7;
        default:      length_of[j] = 4'd8;
      endcase
      if (!coded) begin
        length_of[j] = 4'd0;
      end
      product_of[j] = 12'(count * length_of[j]);
      // The escape total starts from c(63), so bin 63 adds nothing here
      escape_of[j]  = (escape_bin || count >= 12'd8) ? 3'd0 : count[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      bin_valid  <= 1'b0;
    end else begin
      read_valid <= state == COUNT;
      bin_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int j = 0; j < 4; j++) begin
        bin_length[j]  <= length_of[j];
        bin_product[j] <= product_of[j];
        bin_escape[j]  <= escape_of[j];
      end
      // One enable per group, because an indexed write becomes a negative-start
      // part-select in Yosys, which Verilator misreads
      for (int g = 0; g < 16; g++) begin
        if (read_group == 4'(g)) begin
          for (int j = 0; j < 4; j++) begin
            lengths[4 * (4 * g + j) +: 4] <= length_of[j];
          end
        end
      end
    end else if (state == ESCAPE) begin
      lengths[255:252] <= escape_length_of;
    end
  end

  // --------------------------------------------------------------------------
  // Escape length
  // --------------------------------------------------------------------------

  always_comb begin
    casez (escape_total)
      12'b1???????????: escape_length_of = 4'd1;
      12'b01??????????: escape_length_of = 4'd1;
      12'b001?????????: escape_length_of = 4'd2;
      12'b0001????????: escape_length_of = 4'd3;
      12'b00001???????: escape_length_of = 4'd4;
      12'b000001??????: escape_length_of = 4'd5;
      12'b0000001?????: escape_length_of = 4'd6;
      12'b00000001????: escape_length_of = 4'd7;
      12'b000000000000: escape_length_of = 4'd0;
      default:          escape_length_of = 4'd8;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic [13:0] product_sum;
  logic [11:0] escape_sum;
  logic [15:0] escape_size;
  logic [15:0] escape_size_of;
  logic [2:0]  length_hits [8];

  always_comb begin
    product_sum = 14'(bin_product[0]) + 14'(bin_product[1]) + 14'(bin_product[2]) + 14'(bin_product[3]);
    escape_sum  = 12'(bin_escape[0]) + 12'(bin_escape[1]) + 12'(bin_escape[2]) + 12'(bin_escape[3]);
    for (int L = 1; L <= 8; L++) begin
      length_hits[L - 1] = 3'(bin_length[0] == 4'(L)) + 3'(bin_length[1] == 4'(L))
                         + 3'(bin_length[2] == 4'(L)) + 3'(bin_length[3] == 4'(L));
    end
  end

  // The size register is the one that the raw-or-coded compare reads
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      size         <= 16'(SIZE_BOUND);
      escape_total <= counts[12 * BIN_ESCAPE +: 12];
    end else if (bin_valid) begin
      size         <= size + 16'(product_sum);
      escape_total <= escape_total + escape_sum;
    end else if (state == SIZE) begin
      size         <= size + escape_size;
    end
  end

  always_ff @(posedge clk) begin
    for (int L = 1; L <= 8; L++) begin
      if (state == IDLE) begin
        length_count[L - 1] <= 7'd0;
      end else if (bin_valid) begin
        length_count[L - 1] <= length_count[L - 1] + 7'(length_hits[L - 1]);
      end else if (state == SIZE && escape_length == 4'(L)) begin
        length_count[L - 1] <= length_count[L - 1] + 7'd1;
      end
    end
  end

  assign escape_size_of = 16'(escape_total) * (16'(escape_length_of) + 16'd8);

  always_ff @(posedge clk) begin
    if (state == ESCAPE) begin
      escape_length <= escape_length_of;
      escape_size   <= escape_size_of;
    end
  end

  // --------------------------------------------------------------------------
  // Raw-or-coded decision
  // --------------------------------------------------------------------------

  logic size_fits;

  assign size_fits = size < 16'(SIZE_LIMIT);

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      build_coded <= size_fits;
    end
  end

  // --------------------------------------------------------------------------
  // First codes and the escape code
  // --------------------------------------------------------------------------

  logic [7:0] code_half_next;
  logic [2:0] escape_index;

  // Half the first code of length step + 2, from that of length step + 1. The
  // first codes from length 2 on are even, and the Kraft sum keeps each half
  // within 128.
  assign code_half_next = {code_half, 1'b0} + 8'(length_count[step]);
  assign escape_index   = 3'(escape_length - 4'd1);

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      code_half    <= 7'd0;
      next_code[0] <= 9'd0;
    end else if (state == FIRST) begin
      code_half <= code_half_next[6:0];
      for (int i = 1; i < 8; i++) begin
        if (step == 3'(i - 1)) begin
          next_code[i] <= {code_half_next, 1'b0};
        end
      end
    end else if (state == WRITE && write_coded) begin
      for (int i = 0; i < 8; i++) begin
        if (write_index == 3'(i)) begin
          next_code[i] <= next_code[i] + 9'd1;
        end
      end
    end
  end

  // The escape is the last symbol of its length, since its bin is the highest
  always_ff @(posedge clk) begin
    if (state == CODE) begin
      escape_code <= 8'(next_code[escape_index] + 9'(length_count[escape_index]) - 9'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------

  assign write_length = lengths[4 * bin +: 4];
  assign write_index  = 3'(write_length - 4'd1);
  assign write_coded  = bin != 6'd63 && write_length != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= state == WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      table_address <= bin;
      table_upper   <= half;
      table_lower   <= !half;
      if (write_coded) begin
        table_entry <= {1'b0, write_length, next_code[write_index][7:0]};
      end else begin
        table_entry <= {1'b1, escape_length, escape_code};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      group           <= 4'd0;
      step            <= 3'd0;
      bin             <= 6'd0;
      half            <= 1'b0;
      lengths_pending <= 1'b0;
    end else begin
      if (lengths_taken) begin
        lengths_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          group <= 4'd0;
          if (counts_valid && !lengths_pending) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          group <= group + 4'd1;
          if (group == 4'd15) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!read_valid && !bin_valid) begin
            state <= ESCAPE;
          end
        end
        ESCAPE: begin
          state <= SIZE;
        end
        SIZE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          step  <= 3'd0;
          state <= FIRST;
        end
        FIRST: begin
          step <= step + 3'd1;
          if (step == 3'd6) begin
            state <= CODE;
          end
        end
        CODE: begin
          state <= WAIT;
        end
        WAIT: begin
          bin <= 6'd0;
          if (!half_busy[half]) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          bin <= bin + 6'd1;
          if (bin == 6'd63) begin
            state <= FINISH;
          end
        end
        default: begin
          half            <= !half;
          lengths_pending <= 1'b1;
          state           <= IDLE;
        end
      endcase
    end
  end

  assign counts_release = state == COUNT && group == 4'd15;
  assign build_done     = state == FINISH;
  assign build_half     = half;
  assign busy           = state != IDLE || table_write;

endmodule
