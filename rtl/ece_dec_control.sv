// ============================================================================
// ece_dec_control.sv  Decode sequence, stalls and lookup pipeline
// ============================================================================

module ece_dec_control (
  input  logic          clk,
  input  logic          rst,

  // Complete blocks
  input  logic [1:0]    block_full,
  input  logic [1:0]    block_passed,
  input  logic [1:0]    block_raw,
  input  logic [21:0]   block_total,
  input  logic [15:0]   block_tmax,
  input  logic [9:0]    block_starts,
  input  logic          trailer_held,
  output logic [1:0]    lanes_pass,
  output logic          lanes_start,
  output logic          lanes_slot,
  output logic          next_slot,

  // Next-block tables
  input  logic          tables_ready,
  input  logic          tables_slot,
  output logic          load_loop,
  output logic          load_lookup,
  output logic          load_symbols,
  output logic [7:0]    next_tmax,

  // Lanes
  output logic          load,
  output logic          load_tag,
  output logic          step,
  output logic          step_last,
  input  logic [15:0]   take,
  input  logic [15:0]   starve,
  output logic          mask_push,
  input  logic          mask_full,

  // Raw rows
  output logic          lanes_parked,
  input  logic          raw_load,
  input  logic          raw_last,
  output logic          raw_room,
  output logic [1:0]    raw_in_flight,

  // Lookup pipeline
  input  logic [2:0]    exponent_space,
  output logic          advance,
  output logic          advance_raw,
  output logic          exponent_push,
  output logic          exponent_last,
  output logic          group_push_raw,

  // Word count and events
  output logic [10:0]   words_taken,
  output logic [10:0]   words_header,
  output logic          evt_coded,
  output logic          evt_raw,
  output logic          busy
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    PARK
  } state_t;

  state_t     state;
  logic       slot;
  logic [6:0] count;
  logic       tag;

  // --------------------------------------------------------------------------
  // Next block
  // --------------------------------------------------------------------------

  logic freeze;
  logic stall;
  logic finishing;
  logic raw_done;
  logic looking;
  logic candidate;
  logic candidate_full;
  logic start;
  logic park;

  assign step_last = count == 7'd127;
  assign stall     = (|starve) | (mask_full & ~step_last) | freeze;
  assign step      = (state == RUN) & ~stall;
  assign finishing = step & step_last;
  // The end of a raw block is seen one cycle after its last row, so the start
  // of the next block does not hang on the row buffer of this cycle
  logic raw_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_seen <= 1'b0;
    end else begin
      raw_seen <= (state == PARK) & raw_load & raw_last;
    end
  end

  assign raw_done  = (state == PARK) & raw_seen;

  assign looking        = (state == IDLE) | finishing | raw_done;
  assign candidate      = raw_done ? ~slot : slot;
  assign candidate_full = block_full[candidate] & ~block_passed[candidate];

  assign start = looking & candidate_full & ~block_raw[candidate] & trailer_held &
                 tables_ready & (tables_slot == candidate);
  assign park  = looking & candidate_full & block_raw[candidate];

  assign lanes_pass   = (2'(start) << candidate) | (2'(raw_done) << slot);
  assign lanes_start  = start;
  assign lanes_slot   = candidate;
  assign next_slot    = slot;
  assign lanes_parked = state == PARK;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot  <= 1'b0;
      count <= '0;
      tag   <= 1'b0;
    end else begin
      if (start) begin
        state <= RUN;
        slot  <= ~candidate;
        count <= '0;
        tag   <= ~tag;
      end else if (park) begin
        state <= PARK;
        slot  <= candidate;
      end else if (looking) begin
        state <= IDLE;
        slot  <= candidate;
      end else if (step) begin
        count <= count + 7'd1;
      end
    end
  end

  assign load      = start;
  assign load_tag  = ~tag;
  assign load_loop = start;
  assign mask_push = step & ~step_last;

  // --------------------------------------------------------------------------
  // Lookup pipeline tokens
  // --------------------------------------------------------------------------

  logic first_valid;
  logic first_raw;
  logic first_last;
  logic first_start;
  logic second_valid;
  logic second_raw;
  logic second_last;

  // The pipeline holds as a whole while the exponent FIFO is full
  assign freeze = second_valid & (exponent_space == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (!freeze) begin
      first_valid  <= step | raw_load;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      first_raw   <= raw_load;
      first_last  <= (step & step_last) | (raw_load & raw_last);
      first_start <= step & (count == 7'd0);
      second_raw  <= first_raw;
      second_last <= first_last;
    end
  end

  assign raw_room      = ~freeze;
  assign raw_in_flight = 2'(first_valid & first_raw) + 2'(second_valid & second_raw);

  assign advance        = ~freeze & first_valid;
  assign advance_raw    = first_raw;
  assign exponent_push  = second_valid & ~freeze;
  assign exponent_last  = second_last;
  assign group_push_raw = second_valid & second_raw & ~freeze;

  // Each part of the tables changes as its stage reaches the first step
  assign load_lookup  = step & (count == 7'd0);
  assign load_symbols = advance & first_start;

  // --------------------------------------------------------------------------
  // Block values and word count
  // --------------------------------------------------------------------------

  logic [10:0] total;
  logic [10:0] taken;
  logic [15:0] take_held;
  logic        take_new;
  logic [4:0]  take_sum;
  logic [10:0] taken_now;

  always_comb begin
    take_sum = '0;
    for (int l = 0; l < 16; l++) begin
      take_sum += 5'(take_held[l]);
    end
  end

  assign taken_now = taken + (take_new ? 11'(take_sum) : 11'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      total     <= block_total[11 * candidate +: 11];
      next_tmax <= block_tmax[8 * candidate +: 8];
      taken     <= 11'd32 + 11'(block_starts[5 * candidate +: 5]);
    end else begin
      taken <= taken_now;
    end
    if (mask_push) begin
      take_held <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_new     <= 1'b0;
      words_taken  <= '0;
      words_header <= '0;
      evt_coded    <= 1'b0;
      evt_raw      <= 1'b0;
    end else begin
      take_new  <= mask_push;
      evt_coded <= finishing;
      evt_raw   <= raw_done;
      if (finishing) begin
        words_taken  <= taken_now;
        words_header <= total;
      end
    end
  end

  assign busy = (state != IDLE) | first_valid | second_valid | take_new | evt_coded | evt_raw;

endmodule
