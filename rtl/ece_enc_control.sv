// ============================================================================
// ece_enc_control.sv  Encode stage sequencing, slot reads and stall
// ============================================================================

module ece_enc_control (
  input  logic         clk,
  input  logic         rst,

  // Next block to encode
  input  logic         encode_ready,
  input  logic [1:0]   encode_slot,
  input  logic         encode_coded,
  input  logic         encode_half,
  input  logic [7:0]   encode_tmax,
  output logic         encode_start,

  // Stall from the output FIFO
  input  logic         stall_next,
  output logic         advance,

  // Slot reads
  output logic [2:0]   exponent_read,
  output logic [6:0]   exponent_row [3],
  output logic [2:0]   exponent_capture,
  output logic [2:0]   sign_read,
  output logic [6:0]   sign_row,
  output logic [2:0]   sign_capture,
  input  logic [127:0] slot_exponents [3],
  input  logic [127:0] slot_signs [3],

  // Lane controls
  output logic [127:0] lane_exponents,
  output logic [7:0]   lane_tmax,
  output logic         load_bin,
  output logic         read_enable,
  output logic         load_lookup,
  output logic         load_entry,
  output logic         load_step,
  output logic         step_first,
  output logic         step_half,
  output logic         load_delay,
  output logic         load_word,
  output logic         word_first,
  output logic         word_last,

  // Emitter tags and data
  output logic         plan_valid,
  output logic         plan_coded,
  output logic         plan_first,
  output logic         write_valid,
  output logic         write_coded,
  output logic         write_first,
  output logic         write_last,
  output logic [7:0]   write_tmax,
  output logic [127:0] write_exponents,
  output logic [127:0] write_signs,

  // Hand-backs
  output logic         slot_release,
  output logic [1:0]   release_slot,
  output logic [1:0]   half_busy,
  output logic         lengths_taken,

  output logic         busy
);

  localparam int STAGES = 9;

  // --------------------------------------------------------------------------
  // Block issue
  // --------------------------------------------------------------------------

  logic       stall;
  logic       running;
  logic [6:0] row;
  logic [1:0] block_slot;
  logic       block_coded;
  logic       block_half;
  logic [7:0] block_tmax;
  logic       block_first;
  logic       issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  assign advance      = !stall;
  assign issue_last   = block_coded ? row == 7'd0 : row == 7'd127;
  assign encode_start = advance && encode_ready && (!running || issue_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      block_first <= 1'b0;
    end else if (encode_start) begin
      running     <= 1'b1;
      block_first <= 1'b1;
    end else if (advance && running) begin
      running     <= !issue_last;
      block_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (encode_start) begin
      row         <= encode_coded ? 7'd127 : 7'd0;
      block_slot  <= encode_slot;
      block_coded <= encode_coded;
      block_half  <= encode_half;
      block_tmax  <= encode_tmax;
    end else if (advance && running) begin
      row <= block_coded ? row - 7'd1 : row + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage tags
  // --------------------------------------------------------------------------

  logic       tag_valid [STAGES];
  logic       tag_coded [STAGES];
  logic       tag_first [STAGES];
  logic       tag_last [STAGES];
  logic       tag_half [6];
  logic [1:0] tag_slot [STAGES];
  logic [7:0] tag_tmax [STAGES];
  logic [6:0] tag_row [7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else if (advance) begin
      tag_valid[0] <= running;
      for (int i = 1; i < STAGES; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_coded[0] <= block_coded;
      tag_first[0] <= block_first;
      tag_last[0]  <= issue_last;
      tag_half[0]  <= block_half;
      tag_slot[0]  <= block_slot;
      tag_tmax[0]  <= block_tmax;
      tag_row[0]   <= row;
      for (int i = 1; i < STAGES; i++) begin
        tag_coded[i] <= tag_coded[i - 1];
        tag_first[i] <= tag_first[i - 1];
        tag_last[i]  <= tag_last[i - 1];
        tag_slot[i]  <= tag_slot[i - 1];
        tag_tmax[i]  <= tag_tmax[i - 1];
      end
      for (int i = 1; i < 6; i++) begin
        tag_half[i] <= tag_half[i - 1];
      end
      for (int i = 1; i < 7; i++) begin
        tag_row[i] <= tag_row[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot reads
  // --------------------------------------------------------------------------

  // A macro read must happen exactly on the edges on which its stage moves, so
  // the chip enables are set from the next stage contents and the next stall.
  logic       early_valid;
  logic       early_coded;
  logic [1:0] early_slot;
  logic [6:0] early_row;
  logic       late_valid;
  logic       late_coded;
  logic [1:0] late_slot;
  logic [6:0] late_row;

  assign early_valid = advance ? running : tag_valid[0];
  assign early_coded = advance ? block_coded : tag_coded[0];
  assign early_slot  = advance ? block_slot : tag_slot[0];
  assign early_row   = advance ? row : tag_row[0];
  assign late_valid  = advance ? tag_valid[5] : tag_valid[6];
  assign late_coded  = advance ? tag_coded[5] : tag_coded[6];
  assign late_slot   = advance ? tag_slot[5] : tag_slot[6];
  assign late_row    = advance ? tag_row[5] : tag_row[6];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic early_read;
      logic late_read;
      early_read          = early_valid && early_coded && early_slot == 2'(s) && !stall_next;
      late_read           = late_valid && late_slot == 2'(s) && !stall_next;
      exponent_read[s]    = early_read || (late_read && !late_coded);
      exponent_row[s]     = early_read ? early_row : late_row;
      sign_read[s]        = late_read;
      exponent_capture[s] = advance && ((tag_valid[1] && tag_coded[1] && tag_slot[1] == 2'(s))
                                     || (tag_valid[7] && !tag_coded[7] && tag_slot[7] == 2'(s)));
      sign_capture[s]     = advance && tag_valid[7] && tag_slot[7] == 2'(s);
    end
  end

  assign sign_row = late_row;

  // --------------------------------------------------------------------------
  // Lane controls
  // --------------------------------------------------------------------------

  logic next_lookup;

  assign next_lookup    = advance ? tag_valid[2] && tag_coded[2] : tag_valid[3] && tag_coded[3];
  assign lane_exponents = tag_slot[2][1] ? slot_exponents[2]
                        : tag_slot[2][0] ? slot_exponents[1] : slot_exponents[0];
  assign lane_tmax      = tag_tmax[2];
  assign load_bin       = advance && tag_valid[2] && tag_coded[2];

  // One read enable register serves all sixteen tables
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= next_lookup && !stall_next;
    end
  end

  assign load_lookup    = advance && tag_valid[3] && tag_coded[3];
  assign load_entry     = advance && tag_valid[4] && tag_coded[4];
  assign load_step      = advance && tag_valid[5] && tag_coded[5];
  assign step_first     = tag_first[5];
  assign step_half      = tag_half[5];
  assign load_delay     = advance && tag_valid[6] && tag_coded[6];
  assign load_word      = advance && tag_valid[7] && tag_coded[7];
  assign word_first     = tag_first[7];
  assign word_last      = tag_last[7];

  // --------------------------------------------------------------------------
  // Emitter tags and data
  // --------------------------------------------------------------------------

  assign plan_valid      = tag_valid[6];
  assign plan_coded      = tag_coded[6];
  assign plan_first      = tag_first[6];
  assign write_valid     = tag_valid[8];
  assign write_coded     = tag_coded[8];
  assign write_first     = tag_first[8];
  assign write_last      = tag_last[8];
  assign write_tmax      = tag_tmax[8];
  assign write_exponents = tag_slot[8][1] ? slot_exponents[2]
                         : tag_slot[8][0] ? slot_exponents[1] : slot_exponents[0];
  assign write_signs     = tag_slot[8][1] ? slot_signs[2]
                         : tag_slot[8][0] ? slot_signs[1] : slot_signs[0];

  // --------------------------------------------------------------------------
  // Hand-backs
  // --------------------------------------------------------------------------

  // The slot is free once the late read of its last row has been captured
  assign slot_release  = advance && tag_valid[7] && tag_last[7];
  assign release_slot  = tag_slot[7];
  assign lengths_taken = advance && tag_valid[8] && tag_first[8];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_busy[h] = running && block_coded && block_half == h[0];
      for (int i = 0; i < 5; i++) begin
        if (tag_valid[i] && tag_coded[i] && tag_half[i] == h[0]) begin
          half_busy[h] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    busy = running || stall;
    for (int i = 0; i < STAGES; i++) begin
      if (tag_valid[i]) begin
        busy = 1'b1;
      end
    end
  end

endmodule
