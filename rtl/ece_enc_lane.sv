// ============================================================================
// ece_enc_lane.sv  Backward encode lane with its code table
// ============================================================================

module ece_enc_lane (
  input  logic        clk,
  input  logic        ram_clk,

  // Table writes from the builder
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [63:0] table_data,
  input  logic [63:0] table_mask,

  // Stage controls
  input  logic [7:0]  exponent,
  input  logic [7:0]  tmax,
  input  logic        load_bin,
  input  logic        read_enable,
  input  logic        load_lookup,
  input  logic        load_entry,
  input  logic        load_step,
  input  logic        step_first,
  input  logic        step_half,
  input  logic        load_delay,
  input  logic        load_word,
  input  logic        word_first,
  input  logic        word_last,

  // Results
  output logic        emit,
  output logic [31:0] word,
  output logic [79:0] start_bits,
  output logic [6:0]  start_fill,
  output logic [5:0]  start_taken
);

  // --------------------------------------------------------------------------
  // Bin and table read
  // --------------------------------------------------------------------------

  logic [5:0]  bin;
  logic [5:0]  read_address;
  logic [7:0]  exponent_bin;
  logic [63:0] read_data;

  ece_wr_bin u_bin (
    .exponent (exponent),
    .tmax     (tmax),
    .bin      (bin)
  );

  always_ff @(posedge clk) begin
    if (load_bin) begin
      read_address <= bin;
      exponent_bin <= exponent;
    end
  end

  ece_regfile_64x64 u_table (
    .write_clk     (ram_clk),
    .write_enable  (table_write),
    .write_address (table_address),
    .write_data    (table_data),
    .write_mask    (table_mask),
    .read_clk      (ram_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Entry capture
  // --------------------------------------------------------------------------

  logic [12:0] entry_lower;
  logic [12:0] entry_upper;
  logic [7:0]  exponent_lookup;
  logic [7:0]  exponent_entry;

  // The exponent waits beside the table's own output register
  always_ff @(posedge clk) begin
    if (load_lookup) begin
      exponent_lookup <= exponent_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry) begin
      entry_lower    <= read_data[12:0];
      entry_upper    <= read_data[44:32];
      exponent_entry <= exponent_lookup;
    end
  end

  // --------------------------------------------------------------------------
  // Fill level and emit decision
  // --------------------------------------------------------------------------

  logic [4:0]  bits_lower;
  logic [4:0]  bits_upper;
  logic [15:0] value_lower;
  logic [15:0] value_upper;
  logic [6:0]  fill;
  logic [6:0]  fill_in;
  logic [6:0]  total_lower;
  logic [6:0]  total_upper;
  logic [6:0]  total;
  logic        emit_now;
  logic [15:0] step_value;
  logic [6:0]  step_shift;

  function automatic logic [4:0] entry_bits(input logic escape, input logic [3:0] length);
    return escape ? {1'b0, length} + 5'd8 : {1'b0, length};
  endfunction

  function automatic logic [15:0] entry_value(input logic escape, input logic [7:0] code,
                                              input logic [7:0] raw);
    return escape ? {code, raw} : {8'd0, code};
  endfunction

  // Both halves are summed, and the table half picks one at the end, because
  // the half select reaches all sixteen lanes late
  assign bits_lower  = entry_bits(entry_lower[12], entry_lower[11:8]);
  assign bits_upper  = entry_bits(entry_upper[12], entry_upper[11:8]);
  assign value_lower = entry_value(entry_lower[12], entry_lower[7:0], exponent_entry);
  assign value_upper = entry_value(entry_upper[12], entry_upper[7:0], exponent_entry);
  assign fill_in     = step_first ? 7'd0 : fill;
  assign total_lower = fill_in + {2'b00, bits_lower};
  assign total_upper = fill_in + {2'b00, bits_upper};
  assign total       = step_half ? total_upper : total_lower;
  assign emit_now    = total >= 7'd80;

  always_ff @(posedge clk) begin
    if (load_step) begin
      fill            <= emit_now ? total - 7'd32 : total;
      step_shift      <= fill_in;
      step_value[7:0] <= step_half ? value_upper[7:0] : value_lower[7:0];
      emit            <= emit_now;
    end
  end

  // The high byte of a value is zero unless its entry escapes, so it is
  // loaded only where an escape comes or a nonzero byte must clear, which
  // saves its clock on most symbols. A block's first step loads it too, so
  // the byte is known before any compare reads it. The escape bit comes from
  // the chosen half only, because the other half may not be written yet.
  logic step_escape;
  logic step_high_load;

  assign step_escape    = step_half ? entry_upper[12] : entry_lower[12];
  assign step_high_load = load_step && (step_first || step_escape || step_value[15:8] != 8'd0);

  always_ff @(posedge clk) begin
    if (step_high_load) begin
      step_value[15:8] <= step_half ? value_upper[15:8] : value_lower[15:8];
    end
  end

  // Word stage runs a cycle after the emit decision, so the emitter can plan
  // its placement before the words exist
  logic [15:0] delay_value;
  logic [6:0]  delay_shift;
  logic        delay_emit;
  logic [6:0]  delay_fill;

  always_ff @(posedge clk) begin
    if (load_delay) begin
      delay_value <= step_value;
      delay_shift <= step_shift;
      delay_emit  <= emit;
      delay_fill  <= fill;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [79:0] accumulator;
  logic [79:0] accumulator_in;
  logic [95:0] merged;
  logic [79:0] accumulator_next;
  logic [5:0]  taken;
  logic [5:0]  taken_next;

  assign accumulator_in   = word_first ? 80'd0 : accumulator;
  assign merged           = {16'd0, accumulator_in} | ({80'd0, delay_value} << delay_shift);
  assign accumulator_next = delay_emit ? {16'd0, merged[95:32]} : merged[79:0];
  assign taken_next       = (word_first ? 6'd0 : taken) + {5'd0, delay_emit};

  // Each 16-bit slice is loaded only where the word stage can change it. The
  // first word and an emit clear or shift all of it, and otherwise the new
  // value lands in the slice of delay_shift and the next one. Once a block
  // has emitted, the fill stays at 48 bits or more, so the three low slices
  // are clocked on emits alone.
  logic [4:0] slice_load;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slice_load[s] = load_word && (word_first || delay_emit || delay_shift[6:4] == 3'(s)
                                    || (s > 0 && delay_shift[6:4] == 3'(s - 1)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (slice_load[s]) begin
        accumulator[16 * s +: 16] <= accumulator_next[16 * s +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      taken       <= taken_next;
      if (delay_emit) begin
        word <= merged[31:0];
      end
      if (word_last) begin
        start_bits  <= accumulator_next;
        start_fill  <= delay_fill;
        start_taken <= taken_next;
      end
    end
  end

endmodule
