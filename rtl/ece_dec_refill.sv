// ============================================================================
// ece_dec_refill.sv  Stream parse, lane refill and sign-mantissa groups
// ============================================================================

module ece_dec_refill (
  input  logic          clk,
  input  logic          rst,

  // The next three rows from the reader, in stream order of blocks
  input  logic [2:0]    rows_valid,
  input  logic [767:0]  rows_data,
  input  logic [2:0]    rows_last,
  input  logic          row_first,
  input  logic          row_raw,
  input  logic [2:0]    row_pad,
  output logic [1:0]    row_pops,

  // Take flags of each decoded step
  input  logic          mask_push,
  input  logic [15:0]   mask_take,
  input  logic [11:0]   mask_parts,
  output logic          mask_full,

  // Sign-mantissa groups
  input  logic [2:0]    group_space,
  input  logic [1:0]    raw_in_flight,
  output logic          group_push_first,
  output logic [127:0]  group_first,
  output logic          group_push_second,
  output logic [127:0]  group_second,

  // Lane refill, one cycle after the parse
  output logic [15:0]   refill_valid,
  output logic          refill_tag,
  output logic [511:0]  refill_words,

  // Raw rows
  input  logic          lanes_parked,
  input  logic          raw_room,
  output logic          raw_load,
  output logic          raw_last,
  output logic [255:0]  raw_values,
  output logic          busy
);

  localparam int MASKS  = 4;
  localparam int WINDOW = 16;

  typedef enum logic [1:0] {
    NONE,
    CODED,
    RAW,
    FLUSH
  } mode_t;

  // --------------------------------------------------------------------------
  // Take masks, oldest in entry 0
  // --------------------------------------------------------------------------

  // Each mask arrives with the word counts of its four lane groups, which
  // add up faster than sixteen flags
  logic [15:0] mask_entry [MASKS];
  logic [11:0] part_entry [MASKS];
  logic [4:0]  count_now [MASKS];
  logic [2:0]  mask_count;
  logic [1:0]  mask_pops;

  assign mask_full = mask_count == 3'(MASKS);

  always_comb begin
    for (int e = 0; e < MASKS; e++) begin
      count_now[e] = 5'(part_entry[e][2:0]) + 5'(part_entry[e][5:3]) +
                     5'(part_entry[e][8:6]) + 5'(part_entry[e][11:9]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_count <= '0;
    end else begin
      mask_count <= mask_count + 3'(mask_push) - 3'(mask_pops);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MASKS; e++) begin
      if (mask_push && 3'(e) == mask_count - 3'(mask_pops)) begin
        mask_entry[e] <= mask_take;
        part_entry[e] <= mask_parts;
      end else if (e + int'(mask_pops) < MASKS) begin
        mask_entry[e] <= mask_entry[e + int'(mask_pops)];
        part_entry[e] <= part_entry[e + int'(mask_pops)];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Parse state
  // --------------------------------------------------------------------------

  // step is the next sign-mantissa group, which starts at word offset of the
  // first row. In carry, the mask before it still has words past its first 8.
  mode_t      mode;
  logic [6:0] step;
  logic       carry;
  logic [2:0] offset;
  logic       past_end;
  logic       tag;

  logic [31:0] stage_window [WINDOW];
  logic [15:0] stage_give;
  logic [3:0]  stage_index [16];
  logic        stage_first;
  logic        stage_second;
  logic [3:0]  stage_second_at;
  logic        stage_tag;

  // --------------------------------------------------------------------------
  // Window of the next sixteen stream words
  // --------------------------------------------------------------------------

  // The parse takes the first step of a coded block in the cycle that shows
  // its first row. step, carry and past_end are zero outside a coded block,
  // so only the offset and the tag need the new block's values.
  logic       start;
  logic [2:0] offset_now;
  logic       tag_now;

  assign start      = (mode == NONE) & rows_valid[0] & row_first & ~row_raw;
  assign offset_now = start ? row_pad : offset;
  assign tag_now    = start ? ~tag : tag;

  logic [31:0] window [WINDOW];
  logic        words_ready;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      logic [4:0] position;
      logic [1:0] row;

      position  = 5'(offset_now) + 5'(i);
      row       = position[4:3];
      window[i] = rows_data[256 * row + 32 * (7 - int'(position[2:0])) +: 32];
      if (past_end || (row != 2'd0 && rows_last[0]) || (row == 2'd2 && rows_last[1])) begin
        window[i] = '0;
      end
    end
  end

  // Words past the last row of a block read as zero
  assign words_ready = past_end |
                       (rows_valid[0] & (rows_last[0] | (rows_valid[1] & (rows_last[1] | rows_valid[2]))));

  // --------------------------------------------------------------------------
  // One step a cycle, or two with few words
  // --------------------------------------------------------------------------

  logic [2:0] pending_groups;
  logic [3:0] room;
  logic       room_one;
  logic       room_two;

  assign pending_groups = 3'(stage_first) + 3'(stage_second);
  assign room           = {1'b0, group_space} - {1'b0, pending_groups} - {2'd0, raw_in_flight};
  assign room_one       = ~room[3] & (room != 4'd0);
  assign room_two       = ~room[3] & (room >= 4'd2);

  // A mask with more than eight words leaves the buffer at once, and the
  // words past its eighth are handed out from this copy in the next cycle
  logic [15:0] carry_mask;
  logic [4:0]  carry_count;

  logic [4:0] rank_head [16];
  logic [4:0] rank_second [16];
  logic [4:0] rank_carry [16];

  // Ranks in lane order feed only the hand-out, not the parse loop
  always_comb begin
    logic [4:0] sum_head;
    logic [4:0] sum_second;
    logic [4:0] sum_carry;

    sum_head   = '0;
    sum_second = '0;
    sum_carry  = '0;
    for (int l = 0; l < 16; l++) begin
      rank_head[l]   = sum_head;
      rank_second[l] = sum_second;
      rank_carry[l]  = sum_carry;
      sum_head       = sum_head + 5'(mask_entry[0][l]);
      sum_second     = sum_second + 5'(mask_entry[1][l]);
      sum_carry      = sum_carry + 5'(carry_mask[l]);
    end
  end

  logic       coded;
  logic       last_step;
  logic       has_mask;
  logic       go;
  logic       double;
  logic       many;
  logic       second_fits;
  logic [4:0] count_second;
  logic [4:0] used;

  assign coded     = (mode == CODED) | start;
  assign last_step = step == 7'd127;
  assign has_mask  = last_step | (mask_count != 3'd0);
  assign go        = coded & words_ready & (carry | (has_mask & room_one));
  assign many      = ~last_step & (count_now[0] > 5'd8);

  // Two steps when both masks carry eight words at most
  assign count_second = count_now[1];
  assign second_fits  = 6'(count_now[0]) + 6'(count_now[1]) <= 6'd8;
  assign double       = ~carry & (step <= 7'd125) & (mask_count >= 3'd2) & second_fits & room_two;

  always_comb begin
    if (carry) begin
      used = carry_count - 5'd8;
    end else if (double) begin
      used = 5'd8 + count_now[0] + count_second;
    end else if (last_step) begin
      used = 5'd4;
    end else if (many) begin
      used = 5'd12;
    end else begin
      used = 5'd4 + count_now[0];
    end
  end

  assign mask_pops = (!go || carry || last_step) ? 2'd0 : double ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (go && !carry) begin
      carry_mask  <= mask_entry[0];
      carry_count <= count_now[0];
    end
  end

  // Window index of each lane's word
  logic [15:0] given;
  logic [3:0]  given_index [16];

  for (genvar l = 0; l < 16; l++) begin : g_give
    logic head_lane;
    logic second_lane;
    logic carry_lane;

    assign head_lane   = ~carry & ~last_step & mask_entry[0][l] & (rank_head[l] < 5'd8);
    assign second_lane = ~carry & double & mask_entry[1][l];
    assign carry_lane  = carry & carry_mask[l] & (rank_carry[l] >= 5'd8);
    assign given[l]    = go & (head_lane | second_lane | carry_lane);

    always_comb begin
      if (carry) begin
        given_index[l] = rank_carry[l][3:0] - 4'd8;
      end else if (head_lane) begin
        given_index[l] = rank_head[l][3:0] + 4'd4;
      end else begin
        given_index[l] = 4'd8 + count_now[0][3:0] + rank_second[l][3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row consumption
  // --------------------------------------------------------------------------

  logic [5:0] offset_sum;
  logic [1:0] crossed;
  logic [1:0] coded_pops;
  logic       ends_now;
  logic       raw_go;
  logic       block_done;

  // Rows of the next block are never taken for words of this one
  assign offset_sum = 6'(offset_now) + 6'(used);
  assign crossed    = offset_sum[4:3];
  assign coded_pops = (!go || past_end) ? 2'd0 :
                      (rows_last[0] && crossed != 2'd0) ? 2'd1 : crossed;
  assign ends_now   = go & ~past_end & ((rows_last[0] & (crossed != 2'd0)) |
                                        (rows_last[1] & (crossed == 2'd2)));

  // A raw row goes straight into the lookup pipeline of the parked lanes
  assign raw_go = rows_valid[0] & row_raw & ((mode == RAW) | ((mode == NONE) & row_first)) &
                  lanes_parked & raw_room & room_one;

  assign block_done = go & ~carry & last_step;

  always_comb begin
    case (mode)
      CODED:   row_pops = coded_pops;
      FLUSH:   row_pops = 2'(rows_valid[0]);
      default: row_pops = start ? coded_pops : 2'(raw_go);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode     <= NONE;
      step     <= '0;
      carry    <= 1'b0;
      offset   <= '0;
      past_end <= 1'b0;
      tag      <= 1'b0;
    end else begin
      case (mode)
        NONE: begin
          if (start) begin
            mode   <= CODED;
            offset <= go ? offset_sum[2:0] : row_pad;
            carry  <= go & ~double & many;
            step   <= go ? (double ? 7'd2 : 7'd1) : 7'd0;
            tag    <= ~tag;
            if (ends_now) begin
              past_end <= 1'b1;
            end
          end else if (raw_go) begin
            mode <= RAW;
          end
        end
        CODED: begin
          if (go) begin
            offset <= offset_sum[2:0];
            carry  <= ~carry & ~double & many;
            if (!carry) begin
              step <= step + (double ? 7'd2 : 7'd1);
            end
          end
          if (ends_now) begin
            past_end <= 1'b1;
          end
          // Rows left over by a corrupt block are dropped
          if (block_done && (past_end || ends_now)) begin
            mode     <= NONE;
            past_end <= 1'b0;
          end else if (block_done) begin
            mode <= FLUSH;
          end
        end
        RAW: begin
          if (raw_go && rows_last[0]) begin
            mode <= NONE;
          end
        end
        FLUSH: begin
          if (rows_valid[0] && rows_last[0]) begin
            mode     <= NONE;
            past_end <= 1'b0;
          end
        end
        default: begin
          mode <= NONE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Refill stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_give   <= '0;
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_give   <= given;
      stage_first  <= go & ~carry;
      stage_second <= go & double;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stage_window    <= window;
      stage_index     <= given_index;
      stage_second_at <= 4'd4 + count_now[0][3:0];
      stage_tag       <= tag_now;
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_refill
    assign refill_words[32 * l +: 32] = stage_window[stage_index[l]];
  end

  assign refill_valid = stage_give;
  assign refill_tag   = stage_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_first[32 * k +: 32]  = stage_window[k];
      group_second[32 * k +: 32] = stage_window[stage_second_at + 4'(k)];
    end
  end

  assign group_push_first  = stage_first;
  assign group_push_second = stage_second;

  // --------------------------------------------------------------------------
  // Raw rows, exponent over sign-mantissa byte for each lane
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 16; i++) begin : g_raw
    assign raw_values[16 * i +: 16] = {rows_data[16 * i + 7 +: 8], rows_data[16 * i + 15],
                                       rows_data[16 * i +: 7]};
  end

  assign raw_load = raw_go;
  assign raw_last = rows_last[0];

  assign busy = (mode != NONE) | (mask_count != 3'd0) | (|stage_give) | stage_first | stage_second;

endmodule
