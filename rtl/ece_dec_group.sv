// ============================================================================
// ece_dec_group.sv  Four decode lanes and their table copy
// ============================================================================

module ece_dec_group (
  input  logic          clk,
  input  logic          rst,

  // Tables for the next block, each part loaded as its stage reaches the block
  input  logic          load_loop,
  input  logic          load_lookup,
  input  logic          load_symbols,
  input  logic [34:0]   next_limits,
  input  logic          next_escape_enable,
  input  logic [7:0]    next_escape_code,
  input  logic [7:0]    next_escape_mask,
  input  logic [3:0]    next_escape_length,
  input  logic [47:0]   next_offsets,
  input  logic [383:0]  next_symbols,
  input  logic [7:0]    next_tmax,

  // Block start
  input  logic          load,
  input  logic          load_tag,
  input  logic [47:0]   load_lengths,
  input  logic [383:0]  load_words,

  // Decode step
  input  logic          step,
  input  logic          step_last,
  output logic [3:0]    take,
  output logic [2:0]    take_count,
  output logic [3:0]    starve,

  // Refill
  input  logic [3:0]    refill_valid,
  input  logic          refill_tag,
  input  logic [127:0]  refill_words,

  // Raw beat values
  input  logic          raw_load,
  input  logic [63:0]   raw_values,

  // Lookup pipeline
  input  logic          advance,
  input  logic          advance_raw,
  output logic [31:0]   exponents,
  output logic [31:0]   sign_mantissas
);

  // --------------------------------------------------------------------------
  // Table copy
  // --------------------------------------------------------------------------

  logic [34:0]  limits;
  logic         escape_enable;
  logic [7:0]   escape_code;
  logic [7:0]   escape_mask;
  logic [3:0]   escape_length;
  logic [47:0]  offsets;
  logic [3:0]   lookup_escape_length;
  logic [383:0] symbols;
  logic [7:0]   tmax;

  always_ff @(posedge clk) begin
    if (load_loop) begin
      limits        <= next_limits;
      escape_enable <= next_escape_enable;
      escape_code   <= next_escape_code;
      escape_mask   <= next_escape_mask;
      escape_length <= next_escape_length;
    end
    if (load_lookup) begin
      offsets              <= next_offsets;
      lookup_escape_length <= next_escape_length;
    end
    if (load_symbols) begin
      symbols <= next_symbols;
      tmax    <= next_tmax;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  assign take_count = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    ece_dec_lane u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .load                 (load),
      .load_tag             (load_tag),
      .load_length          (load_lengths[12 * k +: 12]),
      .load_words           (load_words[96 * k +: 96]),
      .step                 (step),
      .step_last            (step_last),
      .take                 (take[k]),
      .starve               (starve[k]),
      .limits               (limits),
      .escape_enable        (escape_enable),
      .escape_code          (escape_code),
      .escape_mask          (escape_mask),
      .escape_length        (escape_length),
      .refill_valid         (refill_valid[k]),
      .refill_tag           (refill_tag),
      .refill_word          (refill_words[32 * k +: 32]),
      .raw_load             (raw_load),
      .raw_value            (raw_values[16 * k +: 16]),
      .advance              (advance),
      .advance_raw          (advance_raw),
      .offsets              (offsets),
      .lookup_escape_length (lookup_escape_length),
      .symbols              (symbols),
      .tmax                 (tmax),
      .exponent             (exponents[8 * k +: 8]),
      .sign_mantissa        (sign_mantissas[8 * k +: 8])
    );
  end

endmodule
