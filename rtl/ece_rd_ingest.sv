// ============================================================================
// ece_rd_ingest.sv  Read path block framing and per-slot captures
// ============================================================================

module ece_rd_ingest (
  input  logic           clk,
  input  logic           rst,

  // Memory-controller stream
  input  logic [255:0]   mc_rd_tdata,
  input  logic           mc_rd_tlast,
  input  logic           mc_rd_tready,
  input  logic           valid_seen,
  input  logic           ready_seen,
  input  logic           cfg_ready,
  input  logic           cfg_enable,
  output logic           accept_allowed,

  // Slot writes, one cycle after each offered beat
  output logic           write_valid,
  output logic           write_slot,
  output logic [6:0]     write_row,
  output logic [255:0]   write_data,

  // Captures
  output logic [511:0]   table_beats,
  output logic [1:0]     table_held,
  output logic [1791:0]  trailer,
  output logic           trailer_held,

  // Complete blocks
  output logic [1:0]     block_full,
  output logic [1:0]     block_read,
  output logic [1:0]     block_passed,
  output logic [1:0]     block_raw,
  output logic [13:0]    block_last,
  output logic [5:0]     block_pad,
  output logic [21:0]    block_total,
  output logic [15:0]    block_tmax,
  output logic [9:0]     block_starts,

  // Releases
  input  logic           reader_start,
  input  logic           reader_slot,
  input  logic           ram_release,
  input  logic           ram_release_slot,
  input  logic           raw_table_release,
  input  logic           raw_table_slot,
  input  logic [1:0]     lanes_pass,
  input  logic           lanes_start,
  input  logic           lanes_slot,

  output logic           evt_frame,
  output logic           busy
);

  localparam int FIRST_CODED   = 76;
  localparam int FIRST_TRAILER = FIRST_CODED - 7;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    DROP
  } mode_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [255:0] port_data;
  logic         port_last;
  logic         beat_in;

  always_ff @(posedge clk) begin
    if (mc_rd_tready) begin
      port_data <= mc_rd_tdata;
      port_last <= mc_rd_tlast;
    end
  end

  assign beat_in    = valid_seen & ready_seen;
  assign write_data = port_data;

  // --------------------------------------------------------------------------
  // Framing of the beat in the port register
  // --------------------------------------------------------------------------

  mode_t      mode;
  logic [6:0] count;
  logic       slot;

  mode_t      mode_next;
  logic [6:0] count_next;
  logic       slot_next;
  logic       take_table;
  logic       take_trailer;
  logic       full_coded;
  logic       full_raw;
  logic       dropped;
  logic       misframed;

  always_comb begin
    mode_next    = mode;
    count_next   = count;
    slot_next    = slot;
    take_table   = 1'b0;
    take_trailer = 1'b0;
    full_coded   = 1'b0;
    full_raw     = 1'b0;
    dropped      = 1'b0;
    misframed    = 1'b0;
    if (beat_in) begin
      case (mode)
        IDLE: begin
          if (port_last) begin
            misframed = 1'b1;
          end else begin
            take_table = 1'b1;
            mode_next  = FILL;
            count_next = 7'd1;
          end
        end
        FILL: begin
          take_trailer = count >= 7'(FIRST_TRAILER);
          count_next   = count + 7'd1;
          if (port_last && count < 7'(FIRST_CODED - 1)) begin
            dropped   = 1'b1;
            misframed = 1'b1;
            mode_next = IDLE;
          end else if (port_last && count != 7'd127) begin
            full_coded = 1'b1;
            mode_next  = IDLE;
            slot_next  = ~slot;
          end else if (count == 7'd127) begin
            // A 129th beat is cut off, and the first 128 pass raw
            full_raw  = 1'b1;
            misframed = ~port_last;
            mode_next = port_last ? IDLE : DROP;
            slot_next = ~slot;
          end
        end
        DROP: begin
          if (port_last) begin
            mode_next = IDLE;
          end
        end
        default: begin
          mode_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode      <= IDLE;
      count     <= '0;
      slot      <= 1'b0;
      evt_frame <= 1'b0;
    end else begin
      mode      <= mode_next;
      count     <= count_next;
      slot      <= slot_next;
      evt_frame <= misframed;
    end
  end

  // --------------------------------------------------------------------------
  // Captures
  // --------------------------------------------------------------------------

  // Writes by slot use one enable per slot, because an indexed write becomes a
  // negative-start part-select in Yosys, which Verilator misreads
  always_ff @(posedge clk) begin
    if (take_table) begin
      for (int s = 0; s < 2; s++) begin
        if (slot == 1'(s)) begin
          table_beats[256 * s +: 256] <= port_data;
        end
      end
    end
    if (take_trailer) begin
      trailer <= {trailer[1535:0], port_data};
    end
  end

  // Header fields of the last beat
  logic [31:0]  header_word;
  logic [191:0] lane_field;
  logic [4:0]   three_count;

  // Header word k sits in beat word 7 - k, and the lane lengths fill words 1 to 6
  assign header_word = port_data[255:224];

  for (genvar k = 0; k < 6; k++) begin : g_field
    assign lane_field[32 * k +: 32] = port_data[32 * (6 - k) +: 32];
  end

  always_comb begin
    three_count = '0;
    for (int l = 0; l < 16; l++) begin
      three_count += {4'd0, lane_field[12 * l + 4] == 1'b0 && lane_field[12 * l +: 4] != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if ((full_coded || full_raw) && slot == 1'(s)) begin
        block_raw[s]              <= full_raw;
        block_last[7 * s +: 7]    <= count;
        block_pad[3 * s +: 3]     <= header_word[21:19];
        block_total[11 * s +: 11] <= header_word[18:8];
        block_tmax[8 * s +: 8]    <= header_word[7:0];
        block_starts[5 * s +: 5]  <= three_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot resources
  // --------------------------------------------------------------------------

  logic [1:0] ram_held;
  logic [1:0] reader_passed;
  logic [1:0] lanes_passed;

  assign block_read   = reader_passed;
  assign block_passed = lanes_passed;
  logic [1:0] table_held_next;
  logic [1:0] ram_held_next;
  logic [1:0] full_next;
  logic [1:0] reader_passed_next;
  logic [1:0] lanes_passed_next;
  logic       trailer_held_next;

  always_comb begin
    table_held_next    = table_held;
    ram_held_next      = ram_held;
    full_next          = block_full;
    reader_passed_next = reader_passed;
    lanes_passed_next  = lanes_passed;
    trailer_held_next  = trailer_held;

    // Consumers
    if (reader_start) begin
      reader_passed_next[reader_slot] = 1'b1;
    end
    lanes_passed_next = lanes_passed_next | lanes_pass;
    if (lanes_start) begin
      table_held_next[lanes_slot] = 1'b0;
      trailer_held_next           = 1'b0;
    end
    if (raw_table_release) begin
      table_held_next[raw_table_slot] = 1'b0;
    end
    if (ram_release) begin
      ram_held_next[ram_release_slot] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      if (reader_passed_next[s] && lanes_passed_next[s]) begin
        full_next[s]          = 1'b0;
        reader_passed_next[s] = 1'b0;
        lanes_passed_next[s]  = 1'b0;
      end
    end

    // This beat
    if (take_table) begin
      table_held_next[slot] = 1'b1;
    end
    if (dropped) begin
      table_held_next[slot] = 1'b0;
    end
    if (full_coded || full_raw) begin
      full_next[slot]     = 1'b1;
      ram_held_next[slot] = 1'b1;
    end
    if (full_coded) begin
      trailer_held_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_held    <= '0;
      ram_held      <= '0;
      block_full    <= '0;
      reader_passed <= '0;
      lanes_passed  <= '0;
      trailer_held  <= 1'b0;
    end else begin
      table_held    <= table_held_next;
      ram_held      <= ram_held_next;
      block_full    <= full_next;
      reader_passed <= reader_passed_next;
      lanes_passed  <= lanes_passed_next;
      trailer_held  <= trailer_held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready for the next beat
  // --------------------------------------------------------------------------

  // tready is decided before the beat that is on the pins is seen, so it must
  // suit each place that beat can leave the block in
  logic cfg_ok;
  logic first_free [2];
  logic here_free;
  logic here_next_free;
  logic next_index_free;

  assign cfg_ok = cfg_ready & cfg_enable;

  for (genvar s = 0; s < 2; s++) begin : g_first
    assign first_free[s] = cfg_ok & ~table_held_next[s];
  end

  function automatic logic middle_free(input logic [7:0] index, input logic to_slot,
                                       input logic [1:0] ram_busy, input logic trailer_busy,
                                       input logic [1:0] full_busy);
    return ~ram_busy[to_slot] &
           ((index < 8'(FIRST_TRAILER)) | (~trailer_busy & ~full_busy[to_slot]));
  endfunction

  assign here_free       = middle_free({1'b0, count_next}, slot_next, ram_held_next,
                                       trailer_held_next, full_next);
  assign here_next_free  = (count_next == 7'd127) |
                           middle_free({1'b0, count_next} + 8'd1, slot_next, ram_held_next,
                                       trailer_held_next, full_next);
  assign next_index_free = middle_free(8'd1, slot_next, ram_held_next, trailer_held_next,
                                       full_next);

  always_comb begin
    accept_allowed = 1'b0;
    case (mode_next)
      IDLE: begin
        accept_allowed = first_free[slot_next] & (~mc_rd_tready | next_index_free);
      end
      FILL: begin
        accept_allowed = here_free;
        if (mc_rd_tready) begin
          // A block that ends short leaves its slot to the next one
          accept_allowed = here_free & here_next_free &
                           ((count_next >= 7'(FIRST_CODED - 1)) ? first_free[~slot_next] : cfg_ok);
        end
      end
      DROP: begin
        accept_allowed = ~mc_rd_tready | first_free[slot_next];
      end
      default: begin
        accept_allowed = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Slot write of the beat now on the pins
  // --------------------------------------------------------------------------

  // The row is written whether or not the beat transfers. A beat that does not
  // transfer leaves the row to be written again by the real one.
  assign write_valid = mc_rd_tready & (mode_next == FILL);
  assign write_slot  = slot_next;
  assign write_row   = count_next;

  assign busy = (mode != IDLE) | beat_in | (|table_held) | (|ram_held) | (|block_full) |
                trailer_held | evt_frame;

endmodule
