// ============================================================================
// ece_wr_ingest.sv  Fabric beats into staging rows and bins
// ============================================================================

module ece_wr_ingest (
  input  logic         clk,
  input  logic         rst,

  // Fabric port
  input  logic [255:0] fab_wr_tdata,
  input  logic         fab_wr_tlast,
  input  logic         fab_wr_tready,
  input  logic         valid_seen,
  input  logic         ready_seen,
  output logic         accept_allowed,

  // Configuration
  input  logic         cfg_ready,
  input  logic         cfg_enable,
  input  logic [7:0]   ready_tmax,

  // Slots and histogram hand-over
  input  logic [1:0]   slot,
  input  logic [2:0]   slot_filled,
  input  logic         counts_pending,

  // Staging writes
  output logic         write_valid,
  output logic [6:0]   write_row,
  output logic [255:0] write_data,
  output logic         block_done,
  output logic [7:0]   block_tmax,

  // Bins to the histogram
  output logic [95:0]  beat_bins,
  output logic         beat_bins_valid,
  output logic         beat_bins_last,
  output logic         beat_bins_keep,

  output logic         evt_frame,
  output logic         busy
);

  import ece_pkg::*;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [255:0] beat;
  logic         beat_last;
  logic [7:0]   beat_tmax;
  logic         accept;

  // Captured on every gated edge, and used only when the beat was accepted
  always_ff @(posedge clk) begin
    beat      <= fab_wr_tdata;
    beat_last <= fab_wr_tlast;
    beat_tmax <= ready_tmax;
  end

  assign accept = valid_seen & ready_seen;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [6:0] index;
  logic       dropping;
  logic [7:0] tmax;
  logic [6:0] index_next;
  logic       dropping_next;
  logic       first;
  logic       good_end;
  logic       bad_end;

  always_comb begin
    index_next    = index;
    dropping_next = dropping;
    good_end      = 1'b0;
    bad_end       = 1'b0;
    if (accept) begin
      if (dropping) begin
        dropping_next = !beat_last;
      end else if (index == 7'd127) begin
        index_next    = 7'd0;
        good_end      = beat_last;
        bad_end       = !beat_last;
        dropping_next = !beat_last;
      end else if (beat_last) begin
        index_next = 7'd0;
        bad_end    = 1'b1;
      end else begin
        index_next = index + 7'd1;
      end
    end
  end

  assign first = accept && !dropping && index == 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      index     <= 7'd0;
      dropping  <= 1'b0;
      evt_frame <= 1'b0;
    end else begin
      index     <= index_next;
      dropping  <= dropping_next;
      evt_frame <= bad_end;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      tmax <= beat_tmax;
    end
  end

  assign block_done = good_end;
  assign block_tmax = tmax;

  // --------------------------------------------------------------------------
  // Readiness for the beat after next
  // --------------------------------------------------------------------------

  // The beat on the next edge may still carry an early tlast, so a first beat
  // is possible after any beat. It is taken only while the configuration allows
  // it, and otherwise ready falls every other cycle so that no first beat is
  // accepted unseen.
  logic [1:0] slot_next;
  logic [1:0] slot_after;
  logic       current_free;
  logic       next_free;
  logic       config_ok;
  logic       first_ok;
  logic       counts_free;
  logic       hold_ok;
  logic       take_ok;

  assign slot_next    = good_end ? (slot == 2'd2 ? 2'd0 : slot + 2'd1) : slot;
  assign slot_after   = slot_next == 2'd2 ? 2'd0 : slot_next + 2'd1;
  assign current_free = !(slot_next[1] ? slot_filled[2] : slot_next[0] ? slot_filled[1] : slot_filled[0]);
  assign next_free    = !(slot_after[1] ? slot_filled[2] : slot_after[0] ? slot_filled[1] : slot_filled[0]);
  assign config_ok    = cfg_ready & cfg_enable;
  assign first_ok     = config_ok & current_free;
  assign counts_free  = !counts_pending;

  always_comb begin
    if (dropping_next) begin
      hold_ok = 1'b1;
      take_ok = first_ok;
    end else if (index_next == 7'd0) begin
      hold_ok = first_ok;
      take_ok = first_ok;
    end else if (index_next == 7'd127) begin
      hold_ok = counts_free;
      take_ok = config_ok & next_free;
    end else if (index_next == 7'd126) begin
      hold_ok = 1'b1;
      take_ok = counts_free & first_ok;
    end else begin
      hold_ok = 1'b1;
      take_ok = first_ok;
    end
  end

  assign accept_allowed = hold_ok & (!fab_wr_tready | take_ok);

  // --------------------------------------------------------------------------
  // Staging row and bins
  // --------------------------------------------------------------------------

  logic [7:0]   tmax_beat;
  logic [127:0] exponents;
  logic [127:0] sign_mantissas;
  logic [95:0]  beat_bins_next;
  logic         store;

  // Bins of a beat that is not stored are never used, so only the index
  // decides which maximum applies
  assign tmax_beat = index == 7'd0 ? beat_tmax : tmax;
  assign store     = accept & !dropping;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      exponents[8 * i +: 8]      = beat[16 * i + 7 +: 8];
      sign_mantissas[8 * i +: 8] = {beat[16 * i + 15], beat[16 * i +: 7]};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_bin
    ece_wr_bin u_bin (
      .exponent (exponents[8 * i +: 8]),
      .tmax     (tmax_beat),
      .bin      (beat_bins_next[6 * i +: 6])
    );
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_data <= {sign_mantissas, exponents};
      beat_bins       <= beat_bins_next;
      beat_bins_last  <= good_end | bad_end;
      beat_bins_keep  <= good_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_bins_valid <= 1'b0;
    end else begin
      beat_bins_valid <= store;
    end
  end

  assign write_valid = store;
  assign write_row   = index;

  assign busy = accept | dropping | index != 7'd0 | beat_bins_valid | evt_frame;

endmodule
