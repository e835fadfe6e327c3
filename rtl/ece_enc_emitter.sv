// ============================================================================
// ece_enc_emitter.sv  Packs each step's words into the output FIFO
// ============================================================================

module ece_enc_emitter #(
  parameter int ROWS = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       advance,

  // Step that the lanes have just decided
  input  logic                       plan_valid,
  input  logic                       plan_coded,
  input  logic                       plan_first,
  input  logic [15:0]                lane_emits,

  // Step being written
  input  logic                       write_valid,
  input  logic                       write_coded,
  input  logic                       write_first,
  input  logic                       write_last,
  input  logic [7:0]                 write_tmax,
  input  logic [511:0]               lane_words,
  input  logic [111:0]               lane_fills,
  input  logic [255:0]               lengths,
  input  logic [127:0]               write_exponents,
  input  logic [127:0]               write_signs,

  // FIFO
  input  logic [$clog2(ROWS):0]      read_row_next,
  output logic [$clog2(ROWS):0]      written_rows,
  output logic                       stall_next,
  output logic [31:0]                port_data [8][3],
  output logic                       port_valid [8][3],
  output logic [$clog2(ROWS)-1:0]    port_row [8][3],

  // End of block
  output logic                       marker_valid,
  output logic [$clog2(ROWS):0]      marker_row,
  output logic                       marker_raw,
  output logic [2:0]                 marker_pad,
  input  logic                       marker_clear,
  output logic [7:0]                 header_tmax,
  output logic [10:0]                header_total,
  output logic [2:0]                 header_pad,

  output logic                       busy
);

  localparam int RB        = $clog2(ROWS);
  localparam int ELEMENTS  = 20;
  localparam int POSITIONS = 28;
  localparam int RESERVE   = ELEMENTS + 7;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [2:0] quarter [4];
    for (int q = 0; q < 4; q++) begin
      quarter[q] = 3'(bits[4 * q]) + 3'(bits[4 * q + 1]) + 3'(bits[4 * q + 2]) + 3'(bits[4 * q + 3]);
    end
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
  endfunction

  // --------------------------------------------------------------------------
  // Plan: element validity and gaps before each element
  // --------------------------------------------------------------------------

  // Elements 0 to 15 are the lane words in reverse lane order, or the table or
  // raw row in 0 to 7, and elements 16 to 19 are the sign-mantissa words
  logic [15:0] element_valid_next;
  logic [4:0]  gap_next [17];
  logic [4:0]  lanes_next;
  logic        signs_next;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (!plan_valid) begin
        element_valid_next[j] = 1'b0;
      end else if (!plan_coded || plan_first) begin
        element_valid_next[j] = j < 8;
      end else begin
        element_valid_next[j] = lane_emits[15 - j];
      end
    end
    for (int j = 0; j <= 16; j++) begin
      gap_next[j] = count_ones(~element_valid_next & 16'((32'd1 << j) - 32'd1));
    end
    signs_next = plan_valid && plan_coded;
    lanes_next = (plan_valid && plan_coded && !plan_first) ? count_ones(lane_emits) : 5'd0;
  end

  logic [15:0] element_valid;
  logic        signs_valid;
  logic [4:0]  gap [17];
  logic [4:0]  lanes_placed;

  always_ff @(posedge clk) begin
    if (advance) begin
      element_valid <= element_valid_next;
      signs_valid   <= signs_next;
      lanes_placed  <= lanes_next;
    end
  end

  // Element j has at most j gaps before it, so each register is only as wide
  // as that count needs
  assign gap[0] = 5'd0;

  for (genvar j = 1; j <= 16; j++) begin : g_gap
    localparam int WIDTH = $clog2(j + 1);

    logic [WIDTH-1:0] count;

    always_ff @(posedge clk) begin
      if (advance) begin
        count <= gap_next[j][WIDTH-1:0];
      end
    end

    assign gap[j] = 5'(count);
  end

  // --------------------------------------------------------------------------
  // Place: route the valid elements to their FIFO positions
  // --------------------------------------------------------------------------

  // Element j starts at position j + 8 and moves down by its gap plus the
  // distance of the write pointer from its next row. The shifts never decrease
  // along the elements, so the log shifter has no collisions and its selects
  // can be worked out here, a cycle ahead of the data.
  logic [RB+3:0] write_pointer;
  logic [RB+3:0] write_pointer_next;
  logic [RB+3:0] write_pointer_step;
  logic [4:0]    word_count;
  logic [4:0]    count_next;
  logic [2:0]    offset_next;
  logic [3:0]    lift;
  logic          token_valid [6][POSITIONS];
  logic [4:0]    token_shift [6][POSITIONS];
  logic          select_next [5][POSITIONS];

  assign count_next  = 5'(16 - int'(gap[16])) + (signs_valid ? 5'd4 : 5'd0);
  // Taken as if the write goes ahead, since the selects only load when it does
  assign offset_next = write_pointer_step[2:0];
  assign lift        = 4'd8 - {1'b0, offset_next};

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      token_valid[0][p] = 1'b0;
      token_shift[0][p] = 5'd0;
    end
    for (int j = 0; j < ELEMENTS; j++) begin
      token_valid[0][j + 8] = j < 16 ? element_valid[j] : signs_valid;
      token_shift[0][j + 8] = (j < 16 ? gap[j] : gap[16]) + 5'(lift);
    end
    for (int b = 0; b < 5; b++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        logic from_above;
        logic stays;
        from_above = p + (1 << b) < POSITIONS
                  && token_valid[b][p + (1 << b)] && token_shift[b][p + (1 << b)][b];
        stays      = token_valid[b][p] && !token_shift[b][p][b];
        select_next[b][p]     = from_above;
        token_valid[b + 1][p] = from_above || stays;
        token_shift[b + 1][p] = from_above ? token_shift[b][p + (1 << b)] : token_shift[b][p];
      end
    end
  end

  logic select [5][POSITIONS];
  logic placed [POSITIONS];
  logic [4:0] lanes_written;

  // Copy the placement flags one by one. Yosys numbers the bits of an unpacked
  // array copied whole in reverse, so the register check against the RTL
  // would pair flag p with flag 27 - p.
  always_ff @(posedge clk) begin
    if (advance) begin
      select        <= select_next;
      for (int p = 0; p < POSITIONS; p++) begin
        placed[p] <= token_valid[5][p];
      end
      word_count    <= count_next;
      lanes_written <= lanes_placed;
    end
  end

  // --------------------------------------------------------------------------
  // Write: elements through the selects into the FIFO rows
  // --------------------------------------------------------------------------

  logic [31:0] element [ELEMENTS];
  logic [31:0] lane_word [16];
  logic [31:0] raw_word [8];
  logic [31:0] network [6][POSITIONS];

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_word[l] = lane_words[32 * l +: 32];
    end
    for (int k = 0; k < 8; k++) begin
      for (int v = 0; v < 2; v++) begin
        int i;
        i = 2 * k + v;
        raw_word[k][16 * v +: 16] = {write_signs[8 * i + 7], write_exponents[8 * i +: 8], write_signs[8 * i +: 7]};
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (j < 8 && !write_coded) begin
        element[j] = raw_word[j];
      end else if (j < 8 && write_first) begin
        element[j] = lengths[32 * j +: 32];
      end else begin
        element[j] = lane_word[15 - j];
      end
    end
    for (int m = 0; m < 4; m++) begin
      element[16 + m] = write_signs[32 * (3 - m) +: 32];
    end
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      network[0][p] = p >= 8 ? element[p - 8] : 32'd0;
    end
    for (int b = 0; b < 5; b++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (p + (1 << b) < POSITIONS && select[b][p]) begin
          network[b + 1][p] = network[b][p + (1 << b)];
        end else begin
          network[b + 1][p] = network[b][p];
        end
      end
    end
  end

  // Position p lands in bank p mod 8 of row p / 8 counted from the pointer's row
  logic [2:0]    offset;
  logic [RB-1:0] base_row;

  assign offset   = write_pointer[2:0];
  assign base_row = write_pointer[RB+2:3];

  // Banks below the offset start one row further on
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic lower;

    if (k == 7) begin : g_never
      assign lower = 1'b0;
    end else begin : g_maybe
      assign lower = 3'(k) < offset;
    end

    for (genvar j = 0; j < 3; j++) begin : g_port
      localparam int HERE = k + 8 * j;
      localparam int NEXT = k + 8 * (j + 1);

      if (NEXT < POSITIONS) begin : g_both
        assign port_data[k][j]  = lower ? network[5][NEXT] : network[5][HERE];
        assign port_valid[k][j] = advance && write_valid && (lower ? placed[NEXT] : placed[HERE]);
      end else begin : g_here
        assign port_data[k][j]  = network[5][HERE];
        assign port_valid[k][j] = advance && write_valid && !lower && placed[HERE];
      end

      assign port_row[k][j] = base_row + RB'(j) + RB'(lower);
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and stall
  // --------------------------------------------------------------------------

  logic [RB+3:0] written;
  logic [RB+3:0] aligned;
  logic [RB+3:0] occupancy_next;
  logic [RB+4:0] free_next;
  logic          stepping;

  assign stepping           = advance && write_valid;
  assign written            = write_pointer + (RB+4)'(word_count);
  assign aligned            = (written + (RB+4)'(7)) & ~(RB+4)'(7);
  assign write_pointer_step = !write_valid ? write_pointer : write_last ? aligned : written;
  assign write_pointer_next = advance ? write_pointer_step : write_pointer;
  assign occupancy_next     = write_pointer_next - {read_row_next, 3'b000};
  assign free_next          = (RB+5)'(ROWS * 8) - {1'b0, occupancy_next};
  assign stall_next         = free_next < (RB+5)'(RESERVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Rows below the pointer's own row are complete
  assign written_rows = write_pointer[RB+3:3];

  // --------------------------------------------------------------------------
  // End of block and header
  // --------------------------------------------------------------------------

  logic [9:0]  taken;
  logic [4:0]  three_word_lanes;
  logic [2:0]  pad;

  assign pad = 3'(-written);

  always_comb begin
    three_word_lanes = 5'd0;
    for (int l = 0; l < 16; l++) begin
      three_word_lanes = three_word_lanes + 5'(lane_fills[7 * l +: 7] > 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (stepping && write_coded) begin
      taken <= write_first ? 10'(lanes_written) : taken + 10'(lanes_written);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_valid <= 1'b0;
    end else if (stepping && write_last) begin
      marker_valid <= 1'b1;
    end else if (marker_clear) begin
      marker_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stepping && write_last) begin
      marker_row <= written[RB+3:3] - (RB+1)'(written[2:0] == 3'd0);
      marker_raw <= !write_coded;
      marker_pad <= pad;
      if (write_coded) begin
        header_tmax  <= write_tmax;
        header_total <= 11'(taken) + 11'(lanes_written) + 11'd32 + 11'(three_word_lanes);
        header_pad   <= pad;
      end
    end
  end

  assign busy = marker_valid;

endmodule
