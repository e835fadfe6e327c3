// ============================================================================
// ece_dec_tables.sv  Decode table builder and next-block tables
// ============================================================================

module ece_dec_tables (
  input  logic          clk,
  input  logic          rst,

  // Table beats held for each slot
  input  logic [511:0]  table_beats,
  input  logic [1:0]    table_held,
  input  logic [1:0]    block_full,
  input  logic [1:0]    block_raw,

  // Lanes
  input  logic          next_slot,
  input  logic          start,
  input  logic          release_tables,

  // Next-block tables
  output logic          ready,
  output logic          ready_slot,
  output logic [34:0]   limits,
  output logic          escape_enable,
  output logic [7:0]    escape_code,
  output logic [7:0]    escape_mask,
  output logic [3:0]    escape_length,
  output logic [47:0]   offsets,
  output logic [383:0]  symbols,
  output logic          busy
);

  typedef enum logic [2:0] {
    EMPTY,
    COUNT,
    LIMIT,
    SYMBOL,
    FINISH,
    READY,
    IN_USE
  } state_t;

  state_t     state;
  logic       slot;
  logic [4:0] cycle;

  // --------------------------------------------------------------------------
  // Target and cancel
  // --------------------------------------------------------------------------

  // A raw block needs no tables, so the block after it is built instead
  logic target;
  logic target_raw;
  logic cancel;

  assign target     = (block_full[next_slot] & block_raw[next_slot]) ? ~next_slot : next_slot;
  assign target_raw = block_full[target] & block_raw[target];
  assign cancel     = ~table_held[slot] | (block_full[slot] & block_raw[slot]);

  // --------------------------------------------------------------------------
  // Code lengths of the slot, zero for lengths above 8
  // --------------------------------------------------------------------------

  logic [255:0] table_beat;
  logic [3:0]   length [64];

  assign table_beat = slot ? table_beats[511:256] : table_beats[255:0];

  for (genvar b = 0; b < 64; b++) begin : g_length
    logic [3:0] raw_length;

    assign raw_length = table_beat[4 * b +: 4];
    assign length[b]  = (raw_length > 4'd8) ? 4'd0 : raw_length;
  end

  // --------------------------------------------------------------------------
  // Counts, eight bins a cycle
  // --------------------------------------------------------------------------

  // The eight lengths are registered before they are counted, so the count
  // of a group lands one cycle after its read
  logic [6:0]  count [1:8];
  logic [3:0]  group_count [1:8];
  logic [31:0] group;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      group[4 * k +: 4] <= length[8 * cycle[2:0] + k];
    end
  end

  always_comb begin
    for (int L = 1; L <= 8; L++) begin
      group_count[L] = '0;
      for (int k = 0; k < 8; k++) begin
        group_count[L] += {3'd0, group[4 * k +: 4] == 4'(L)};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Limits, one length a cycle
  // --------------------------------------------------------------------------

  logic [3:0] limit_length;
  logic [9:0] first_code;
  logic [6:0] base;
  logic [9:0] limit_sum;
  logic [6:0] next_index [1:8];
  logic [3:0] escape_bins;

  assign limit_length = {1'b0, cycle[2:0]} + 4'd1;
  assign limit_sum    = first_code + {3'd0, count[limit_length]};
  assign escape_bins  = table_beat[255:252];

  // --------------------------------------------------------------------------
  // Symbols, two bins a cycle
  // --------------------------------------------------------------------------

  logic [5:0] bin_even;
  logic [4:0] fetch;
  logic [3:0] length_even;
  logic [3:0] length_odd;
  logic [6:0] index_even;
  logic [6:0] index_odd;
  logic       same;

  // The lengths of each pair are read a cycle ahead, the first pair in the
  // last cycle of the limits
  assign bin_even = {cycle, 1'b0};
  assign fetch    = (state == SYMBOL) ? cycle + 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    length_even <= length[{fetch, 1'b0}];
    length_odd  <= length[{fetch, 1'b1}];
  end

  assign same        = length_even == length_odd;
  assign index_even  = next_index[length_even[3:0] == 4'd0 ? 1 : length_even];
  assign index_odd   = next_index[length_odd[3:0] == 4'd0 ? 1 : length_odd] + {6'd0, same};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      slot  <= 1'b0;
      cycle <= '0;
    end else begin
      case (state)
        EMPTY: begin
          if (table_held[target] && !target_raw) begin
            state <= COUNT;
            slot  <= target;
            cycle <= '0;
          end
        end
        COUNT: begin
          cycle <= cycle + 5'd1;
          if (cancel) begin
            state <= EMPTY;
          end else if (cycle == 5'd8) begin
            state <= LIMIT;
            cycle <= '0;
          end
        end
        LIMIT: begin
          cycle <= cycle + 5'd1;
          if (cancel) begin
            state <= EMPTY;
          end else if (cycle == 5'd7) begin
            state <= SYMBOL;
            cycle <= '0;
          end
        end
        SYMBOL: begin
          cycle <= cycle + 5'd1;
          if (cancel) begin
            state <= EMPTY;
          end else if (cycle == 5'd31) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= cancel ? EMPTY : READY;
        end
        READY: begin
          if (start) begin
            state <= IN_USE;
          end else if (cancel) begin
            state <= EMPTY;
          end
        end
        IN_USE: begin
          if (release_tables) begin
            state <= EMPTY;
          end
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      EMPTY: begin
        for (int L = 1; L <= 8; L++) begin
          count[L] <= '0;
        end
        first_code <= '0;
        base       <= '0;
      end
      COUNT: begin
        if (cycle != 5'd0) begin
          for (int L = 1; L <= 8; L++) begin
            count[L] <= count[L] + {3'd0, group_count[L]};
          end
        end
      end
      LIMIT: begin
        first_code               <= {limit_sum[8:0], 1'b0};
        base                     <= base + count[limit_length];
        next_index[limit_length] <= base;
      end
      SYMBOL: begin
        if (length_even != 4'd0) begin
          next_index[length_even] <= next_index[length_even] + 7'd1 + {6'd0, same};
        end
        if (length_odd != 4'd0 && !same) begin
          next_index[length_odd] <= next_index[length_odd] + 7'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Next-block tables
  // --------------------------------------------------------------------------

  // Limits are kept in L+1 bits, so a corrupt sum above 2^L saturates there
  for (genvar L = 1; L <= 7; L++) begin : g_limit
    localparam int LO = (L - 1) * (L + 2) / 2;

    always_ff @(posedge clk) begin
      if (state == LIMIT && limit_length == 4'(L)) begin
        limits[LO +: L + 1] <= (limit_sum > 10'(1 << L)) ? (L + 1)'(1 << L) : limit_sum[L:0];
      end
    end
  end

  for (genvar L = 1; L <= 8; L++) begin : g_offset
    always_ff @(posedge clk) begin
      if (state == LIMIT && limit_length == 4'(L)) begin
        offsets[6 * (L - 1) +: 6] <= base[5:0] - first_code[5:0];
      end
    end
  end

  // The escape is the last code of its length
  logic [7:0] escape_last;

  assign escape_last = 8'(limit_sum - 10'd1);

  always_ff @(posedge clk) begin
    if (state == COUNT && cycle == 5'd0) begin
      escape_enable <= escape_bins != 4'd0 && escape_bins <= 4'd8;
      escape_length <= escape_bins;
    end
    if (state == LIMIT && limit_length == escape_bins) begin
      escape_code <= escape_last << (4'd8 - limit_length);
      escape_mask <= 8'hFF << (4'd8 - limit_length);
    end
  end

  // Symbol writes are registered first, so the table index does not reach the
  // enables of 64 entries in the cycle that forms it
  logic       write_even;
  logic       write_odd;
  logic [5:0] write_even_at;
  logic [5:0] write_odd_at;
  logic [5:0] write_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_even <= 1'b0;
      write_odd  <= 1'b0;
    end else begin
      write_even <= (state == SYMBOL) && length_even != 4'd0;
      write_odd  <= (state == SYMBOL) && length_odd != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_even_at <= index_even[5:0];
    write_odd_at  <= index_odd[5:0];
    write_bin     <= bin_even;
  end

  for (genvar e = 0; e < 64; e++) begin : g_symbol
    always_ff @(posedge clk) begin
      if (write_odd && write_odd_at == 6'(e)) begin
        symbols[6 * e +: 6] <= write_bin + 6'd1;
      end else if (write_even && write_even_at == 6'(e)) begin
        symbols[6 * e +: 6] <= write_bin;
      end
    end
  end

  assign ready      = state == READY;
  assign ready_slot = slot;
  assign busy       = state != EMPTY;

endmodule
