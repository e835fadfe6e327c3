// ============================================================================
// ece_dec_lane.sv  One decode lane with its lookup pipeline
// ============================================================================

module ece_dec_lane (
  input  logic         clk,
  input  logic         rst,

  // Block start
  input  logic         load,
  input  logic         load_tag,
  input  logic [11:0]  load_length,
  input  logic [95:0]  load_words,

  // Decode step
  input  logic         step,
  input  logic         step_last,
  output logic         take,
  output logic         starve,

  // Loop tables
  input  logic [34:0]  limits,
  input  logic         escape_enable,
  input  logic [7:0]   escape_code,
  input  logic [7:0]   escape_mask,
  input  logic [3:0]   escape_length,

  // Refill
  input  logic         refill_valid,
  input  logic         refill_tag,
  input  logic [31:0]  refill_word,

  // Raw beat value, exponent over sign-mantissa byte
  input  logic         raw_load,
  input  logic [15:0]  raw_value,

  // Lookup pipeline
  input  logic         advance,
  input  logic         advance_raw,
  input  logic [47:0]  offsets,
  input  logic [3:0]   lookup_escape_length,
  input  logic [383:0] symbols,
  input  logic [7:0]   tmax,
  output logic [7:0]   exponent,
  output logic [7:0]   sign_mantissa
);

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------

  // The head word stays until the step after the position passes it, so the
  // word shift never waits for the decoded length
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [5:0]  coarse;
  logic [7:0]  fine;
  logic [1:0]  count;
  logic [1:0]  pending;
  logic [6:0]  held;
  logic [6:0]  left;
  logic        tag;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [63:0] pair;
  logic [22:0] chunk;
  logic [15:0] window;
  logic [7:0]  head;

  assign pair = {word0, word1};

  always_comb begin
    chunk = '0;
    for (int a = 0; a < 6; a++) begin
      chunk |= {23{coarse[a]}} & pair[63 - 8 * a -: 23];
    end
  end

  always_comb begin
    window = '0;
    for (int b = 0; b < 8; b++) begin
      window |= {16{fine[b]}} & chunk[22 - b -: 16];
    end
  end

  assign head = window[15:8];

  // --------------------------------------------------------------------------
  // Length
  // --------------------------------------------------------------------------

  logic [7:1] below;
  logic [8:1] length_hot;
  logic       escape_hit;
  logic [8:1] code_hot;

  for (genvar L = 1; L <= 7; L++) begin : g_limit
    localparam int LO = (L - 1) * (L + 2) / 2;

    assign below[L] = {1'b0, head[7 -: L]} < limits[LO +: L + 1];
  end

  // A window at or above the last limit is taken as an 8-bit code
  assign length_hot[1] = below[1];
  assign length_hot[8] = ~below[7];

  for (genvar L = 2; L <= 7; L++) begin : g_hot
    assign length_hot[L] = below[L] & ~below[L - 1];
  end

  assign escape_hit = escape_enable & ((head & escape_mask) == escape_code);
  assign code_hot   = escape_hit ? 8'd0 : length_hot;

  // --------------------------------------------------------------------------
  // Next position, one candidate a length
  // --------------------------------------------------------------------------

  function automatic logic [7:0] rotate(input logic [7:0] value, input int amount);
    logic [15:0] both;
    both = {value, value} << amount;
    return both[15:8];
  endfunction

  logic       shift;
  logic [5:0] coarse_base;

  assign shift       = coarse[4] | coarse[5];
  assign coarse_base = shift ? {4'd0, coarse[5:4]} : coarse;

  logic [7:0] fine_next [9];
  logic [5:0] coarse_next [9];
  logic [6:0] held_less [9];
  logic [8:0] take_if;
  logic [8:0] candidate_hot;

  for (genvar L = 1; L <= 8; L++) begin : g_candidate
    logic [1:0] carry;

    if (L == 8) begin : g_whole
      assign carry = 2'd1;
    end else begin : g_part
      assign carry = {1'b0, |fine[7 -: L]};
    end

    assign fine_next[L - 1]   = rotate(fine, L % 8);
    assign coarse_next[L - 1] = coarse_base << carry;
    assign held_less[L - 1]   = (held > 7'(L)) ? held - 7'(L) : 7'd0;
    assign take_if[L - 1]     = held < 7'(48 + L);
  end

  // Escape candidate, whose length is fixed for the block
  logic [2:0] escape_rest;
  logic [7:0] escape_upper;
  logic       escape_carry;
  logic [6:0] escape_bits;

  assign escape_rest  = escape_length[2:0];
  assign escape_upper = 8'hFF << (4'd8 - {1'b0, escape_rest});
  assign escape_carry = (escape_rest != 3'd0) & |(fine & escape_upper);
  assign escape_bits  = 7'd8 + {3'd0, escape_length};

  assign fine_next[8]   = rotate(fine, int'(escape_rest));
  assign coarse_next[8] = coarse_base << (escape_length[3] ? 2'd2 : {1'b0, escape_carry} + 2'd1);
  assign held_less[8]   = (held > escape_bits) ? held - escape_bits : 7'd0;
  assign take_if[8]     = held < escape_bits + 7'd48;

  assign candidate_hot = {escape_hit, code_hot};

  logic [7:0] fine_step;
  logic [5:0] coarse_step;
  logic [6:0] held_step;

  always_comb begin
    fine_step   = '0;
    coarse_step = '0;
    held_step   = '0;
    for (int k = 0; k < 9; k++) begin
      fine_step   |= {8{candidate_hot[k]}} & fine_next[k];
      coarse_step |= {6{candidate_hot[k]}} & coarse_next[k];
      held_step   |= {7{candidate_hot[k]}} & held_less[k];
    end
  end

  // A code takes a word when it is longer than held less 48, which the limit
  // compares tell without the one-hot length
  logic take_code;

  always_comb begin
    take_code = held <= 7'd48;
    for (int j = 1; j <= 7; j++) begin
      take_code |= (held == 7'(48 + j)) & ~below[j];
    end
  end

  assign take = step & ~step_last & (left != 7'd0) & (escape_hit ? take_if[8] : take_code);

  // --------------------------------------------------------------------------
  // Buffer and counters
  // --------------------------------------------------------------------------

  logic        drop_head;
  logic        deliver;
  logic [1:0]  count_kept;
  logic [1:0]  count_next;
  logic [31:0] kept0;
  logic [31:0] kept1;
  logic [31:0] kept2;

  assign drop_head  = step & shift;
  assign deliver    = refill_valid & (refill_tag == tag);
  assign count_kept = count - {1'b0, drop_head & (count != 2'd0)};
  assign kept0      = drop_head ? word1 : word0;
  assign kept1      = drop_head ? word2 : word1;
  assign kept2      = drop_head ? 32'd0 : word2;

  // Start values from the lane length
  logic [4:0]  start_pad;
  logic        start_three;
  logic [7:0]  start_words;
  logic [7:0]  start_taken;
  logic [6:0]  start_left;

  assign start_pad   = 5'd0 - load_length[4:0];
  assign start_three = start_pad > 5'd16;
  assign start_words = 8'(({1'b0, load_length} + 13'd31) >> 5);
  assign start_taken = start_three ? 8'd3 : 8'd2;
  assign start_left  = (start_words > start_taken) ? 7'(start_words - start_taken) : 7'd0;

  always_ff @(posedge clk) begin
    if (load) begin
      word0  <= load_words[31:0];
      word1  <= load_words[63:32];
      word2  <= start_three ? load_words[95:64] : 32'd0;
      coarse <= 6'd1 << start_pad[4:3];
      fine   <= 8'd1 << start_pad[2:0];
      held   <= (start_three ? 7'd96 : 7'd64) - {2'd0, start_pad};
      left   <= start_left;
    end else begin
      word0 <= (deliver && count_kept == 2'd0) ? refill_word : kept0;
      word1 <= (deliver && count_kept == 2'd1) ? refill_word : kept1;
      word2 <= (deliver && count_kept == 2'd2) ? refill_word : kept2;
      if (step) begin
        coarse <= coarse_step;
        fine   <= fine_step;
        held   <= take ? held_step + 7'd32 : held_step;
        left   <= left - {6'd0, take};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= 2'd0;
      pending <= 2'd0;
      tag     <= 1'b0;
    end else if (load) begin
      count   <= start_three ? 2'd3 : 2'd2;
      pending <= 2'd0;
      tag     <= load_tag;
    end else begin
      count   <= count_next;
      pending <= pending + {1'b0, take} - {1'b0, deliver};
    end
  end

  // Fewer than 16 bits in hand while a taken word is still on its way. The
  // flag is formed for each length with the next position, so the stall of
  // all lanes starts from registers.
  function automatic logic short_of_bits(input logic [1:0] words, input logic [5:0] at_coarse,
                                         input logic [7:0] at_fine);
    return (words == 2'd0) |
           ((words == 2'd1) & (at_coarse[5] | at_coarse[4] | at_coarse[3] |
                               (at_coarse[2] & ~at_fine[0])));
  endfunction

  logic [1:0] pending_kept;
  logic [8:0] starve_if;
  logic       starve_step;
  logic       starve_hold;

  assign count_next   = count_kept + {1'b0, deliver};
  assign pending_kept = pending - {1'b0, deliver};

  for (genvar k = 0; k < 9; k++) begin : g_starve
    logic takes;

    assign takes        = ~step_last & (left != 7'd0) & take_if[k];
    assign starve_if[k] = ((pending_kept != 2'd0) | takes) &
                          short_of_bits(count_next, coarse_next[k], fine_next[k]);
  end

  assign starve_step = |(candidate_hot & starve_if);
  assign starve_hold = (pending_kept != 2'd0) & short_of_bits(count_next, coarse, fine);

  always_ff @(posedge clk) begin
    if (rst || load) begin
      starve <= 1'b0;
    end else begin
      starve <= step ? starve_step : starve_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  logic [15:0] first_window;
  logic [7:0]  first_length;
  logic        first_escape;

  always_ff @(posedge clk) begin
    if (step || raw_load) begin
      first_window <= raw_load ? raw_value : window;
      first_length <= raw_load ? 8'd0 : code_hot;
      first_escape <= raw_load | escape_hit;
    end
  end

  // Symbol index from the code bits and the base of their length
  logic [5:0]  code_bits;
  logic [5:0]  code_offset;
  logic [5:0]  index;
  logic [15:0] after_escape;
  logic [7:0]  escape_value;

  always_comb begin
    code_bits   = '0;
    code_offset = '0;
    for (int L = 1; L <= 8; L++) begin
      code_bits   |= {6{first_length[L - 1]}} & 6'(first_window[15:8] >> (8 - L));
      code_offset |= {6{first_length[L - 1]}} & offsets[6 * (L - 1) +: 6];
    end
  end

  assign index        = code_bits + code_offset;
  assign after_escape = first_window << lookup_escape_length;
  assign escape_value = advance_raw ? first_window[15:8] : after_escape[15:8];

  logic [5:0] second_index;
  logic       second_escape;
  logic [7:0] second_value;
  logic [7:0] second_byte;

  always_ff @(posedge clk) begin
    if (advance) begin
      second_index  <= index;
      second_escape <= first_escape;
      second_value  <= escape_value;
      second_byte   <= first_window[7:0];
    end
  end

  // Symbol table and exponent
  logic [5:0] bin;

  assign bin           = symbols[6 * second_index +: 6];
  assign exponent      = second_escape ? second_value :
                         (bin == 6'd62) ? 8'd0 : tmax - {2'd0, bin};
  assign sign_mantissa = second_byte;

endmodule
