// ============================================================================
// ece_wr_path.sv  Write path from fabric beats to packed blocks
// ============================================================================

// FIFO_ROWS must be a power of two and at most 32, so that the FIFO never
// holds the ends of two blocks and one end marker suffices
module ece_wr_path #(
  parameter int FIFO_ROWS = 16
) (
  input  logic         clk,
  input  logic         rst_ports,
  input  logic         rst,
  input  logic         gate_hold,
  input  logic         gate_test_enable,

  // Configuration
  input  logic         cfg_ready,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_tmax,

  // Fabric write stream
  input  logic [255:0] fab_wr_tdata,
  input  logic         fab_wr_tvalid,
  input  logic         fab_wr_tlast,
  output logic         fab_wr_tready,

  // Memory-controller write stream
  output logic [255:0] mc_wr_tdata,
  output logic         mc_wr_tvalid,
  output logic         mc_wr_tlast,
  input  logic         mc_wr_tready,

  // Events
  output logic         evt_coded,
  output logic         evt_raw,
  output logic         evt_frame
);

  import ece_pkg::*;

  localparam int RB = $clog2(FIFO_ROWS);

  // --------------------------------------------------------------------------
  // Root clock gate and wake
  // --------------------------------------------------------------------------

  logic       clk_wr;
  logic       gate_open;
  logic       valid_seen;
  logic       ready_seen;
  logic [7:0] ready_tmax;
  logic       accept_allowed;
  logic       busy;

  ece_wr_wake u_wake (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .gate_hold        (gate_hold),
    .gate_test_enable (gate_test_enable),
    .cfg_tmax         (cfg_tmax),
    .ready_tmax       (ready_tmax),
    .fab_wr_tvalid    (fab_wr_tvalid),
    .fab_wr_tready    (fab_wr_tready),
    .valid_seen       (valid_seen),
    .ready_seen       (ready_seen),
    .accept_allowed   (accept_allowed),
    .busy             (busy),
    .gate_open        (gate_open),
    .clk_wr           (clk_wr)
  );

  // --------------------------------------------------------------------------
  // T0 ingest and histogram
  // --------------------------------------------------------------------------

  logic [1:0]   ingest_slot;
  logic [2:0]   filled;
  logic         counts_valid;
  logic         write_valid;
  logic [6:0]   write_row;
  logic [255:0] write_data;
  logic         block_done;
  logic [7:0]   block_tmax;
  logic [95:0]  beat_bins;
  logic         beat_bins_valid;
  logic         beat_bins_last;
  logic         beat_bins_keep;
  logic         ingest_busy;

  ece_wr_ingest u_ingest (
    .clk            (clk_wr),
    .rst            (rst),
    .fab_wr_tdata   (fab_wr_tdata),
    .fab_wr_tlast   (fab_wr_tlast),
    .fab_wr_tready  (fab_wr_tready),
    .valid_seen     (valid_seen),
    .ready_seen     (ready_seen),
    .accept_allowed (accept_allowed),
    .cfg_ready      (cfg_ready),
    .cfg_enable     (cfg_enable),
    .ready_tmax     (ready_tmax),
    .slot           (ingest_slot),
    .slot_filled    (filled),
    .counts_pending (counts_valid),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_data     (write_data),
    .block_done     (block_done),
    .block_tmax     (block_tmax),
    .beat_bins           (beat_bins),
    .beat_bins_valid     (beat_bins_valid),
    .beat_bins_last      (beat_bins_last),
    .beat_bins_keep      (beat_bins_keep),
    .evt_frame      (evt_frame),
    .busy           (ingest_busy)
  );

  logic [767:0] counts;
  logic         counts_release;
  logic         histogram_busy;

  ece_wr_histogram u_histogram (
    .clk            (clk_wr),
    .rst            (rst),
    .beat_bins           (beat_bins),
    .beat_bins_valid     (beat_bins_valid),
    .beat_bins_last      (beat_bins_last),
    .beat_bins_keep      (beat_bins_keep),
    .counts         (counts),
    .counts_valid   (counts_valid),
    .counts_release (counts_release),
    .busy           (histogram_busy)
  );

  // --------------------------------------------------------------------------
  // T1 build
  // --------------------------------------------------------------------------

  logic         lengths_taken;
  logic [1:0]   half_busy;
  logic [255:0] lengths;
  logic         build_done;
  logic         build_coded;
  logic         build_half;
  logic         table_write;
  logic [5:0]   table_address;
  logic [12:0]  table_entry;
  logic         table_upper;
  logic         table_lower;
  logic         builder_busy;

  ece_wr_builder u_builder (
    .clk            (clk_wr),
    .rst            (rst),
    .counts         (counts),
    .counts_valid   (counts_valid),
    .counts_release (counts_release),
    .lengths_taken  (lengths_taken),
    .half_busy      (half_busy),
    .lengths        (lengths),
    .build_done     (build_done),
    .build_coded    (build_coded),
    .build_half     (build_half),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_entry    (table_entry),
    .table_upper    (table_upper),
    .table_lower    (table_lower),
    .busy           (builder_busy)
  );

  // One register set drives the write ports of all sixteen tables
  logic [63:0] table_data;
  logic [63:0] table_mask;

  assign table_data = {19'd0, table_entry, 19'd0, table_entry};
  assign table_mask = {{32{table_upper}}, {32{table_lower}}};

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic         encode_start;
  logic         slot_release;
  logic [1:0]   release_slot;
  logic         encode_ready;
  logic [1:0]   encode_slot;
  logic         encode_coded;
  logic         encode_half;
  logic [7:0]   encode_tmax;
  logic         slots_busy;

  ece_wr_slots u_slots (
    .clk            (clk_wr),
    .rst            (rst),
    .ingest_done    (block_done),
    .ingest_tmax    (block_tmax),
    .ingest_slot    (ingest_slot),
    .filled         (filled),
    .build_done     (build_done),
    .build_coded    (build_coded),
    .build_half     (build_half),
    .encode_start   (encode_start),
    .encode_release (slot_release),
    .release_slot   (release_slot),
    .encode_ready   (encode_ready),
    .encode_slot    (encode_slot),
    .encode_coded   (encode_coded),
    .encode_half    (encode_half),
    .encode_tmax    (encode_tmax),
    .busy           (slots_busy)
  );

  logic [2:0]   exponent_read;
  logic [6:0]   exponent_row [3];
  logic [2:0]   exponent_capture;
  logic [2:0]   sign_read;
  logic [6:0]   sign_row;
  logic [2:0]   sign_capture;
  logic [127:0] slot_exponents [3];
  logic [127:0] slot_signs [3];
  logic [2:0]   slot_busy;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    ece_wr_slot u_slot (
      .clk              (clk_wr),
      .ram_clk          (clk),
      .rst              (rst),
      .write_valid      (write_valid && ingest_slot == 2'(s)),
      .write_row        (write_row),
      .write_data       (write_data),
      .exponent_read    (exponent_read[s]),
      .exponent_row     (exponent_row[s]),
      .exponent_capture (exponent_capture[s]),
      .sign_read        (sign_read[s]),
      .sign_row         (sign_row),
      .sign_capture     (sign_capture[s]),
      .exponents        (slot_exponents[s]),
      .sign_mantissas   (slot_signs[s]),
      .busy             (slot_busy[s])
    );
  end

  // --------------------------------------------------------------------------
  // T2 encode
  // --------------------------------------------------------------------------

  logic         stall_next;
  logic         advance;
  logic [127:0] lane_exponents;
  logic [7:0]   lane_tmax;
  logic         load_bin;
  logic         read_enable;
  logic         load_lookup;
  logic         load_entry;
  logic         load_step;
  logic         step_first;
  logic         step_half;
  logic         load_delay;
  logic         load_word;
  logic         word_first;
  logic         word_last;
  logic         plan_valid;
  logic         plan_coded;
  logic         plan_first;
  logic         emit_valid;
  logic         emit_coded;
  logic         emit_first;
  logic         emit_last;
  logic [7:0]   emit_tmax;
  logic [127:0] emit_exponents;
  logic [127:0] emit_signs;
  logic         control_busy;

  ece_enc_control u_control (
    .clk              (clk_wr),
    .rst              (rst),
    .encode_ready     (encode_ready),
    .encode_slot      (encode_slot),
    .encode_coded     (encode_coded),
    .encode_half      (encode_half),
    .encode_tmax      (encode_tmax),
    .encode_start     (encode_start),
    .stall_next       (stall_next),
    .advance          (advance),
    .exponent_read    (exponent_read),
    .exponent_row     (exponent_row),
    .exponent_capture (exponent_capture),
    .sign_read        (sign_read),
    .sign_row         (sign_row),
    .sign_capture     (sign_capture),
    .slot_exponents   (slot_exponents),
    .slot_signs       (slot_signs),
    .lane_exponents   (lane_exponents),
    .lane_tmax        (lane_tmax),
    .load_bin         (load_bin),
    .read_enable      (read_enable),
    .load_lookup      (load_lookup),
    .load_entry       (load_entry),
    .load_step        (load_step),
    .step_first       (step_first),
    .step_half        (step_half),
    .load_delay       (load_delay),
    .load_word        (load_word),
    .word_first       (word_first),
    .word_last        (word_last),
    .plan_valid       (plan_valid),
    .plan_coded       (plan_coded),
    .plan_first       (plan_first),
    .write_valid      (emit_valid),
    .write_coded      (emit_coded),
    .write_first      (emit_first),
    .write_last       (emit_last),
    .write_tmax       (emit_tmax),
    .write_exponents  (emit_exponents),
    .write_signs      (emit_signs),
    .slot_release     (slot_release),
    .release_slot     (release_slot),
    .half_busy        (half_busy),
    .lengths_taken    (lengths_taken),
    .busy             (control_busy)
  );

  logic [15:0]   lane_emits;
  logic [511:0]  lane_words;
  logic [1279:0] start_bits;
  logic [111:0]  start_fills;
  logic [95:0]   start_taken;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ece_enc_lane u_lane (
      .clk           (clk_wr),
      .ram_clk       (clk),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .table_mask    (table_mask),
      .exponent      (lane_exponents[8 * l +: 8]),
      .tmax          (lane_tmax),
      .load_bin      (load_bin),
      .read_enable   (read_enable),
      .load_lookup   (load_lookup),
      .load_entry    (load_entry),
      .load_step     (load_step),
      .step_first    (step_first),
      .step_half     (step_half),
      .load_delay    (load_delay),
      .load_word     (load_word),
      .word_first    (word_first),
      .word_last     (word_last),
      .emit          (lane_emits[l]),
      .word          (lane_words[32 * l +: 32]),
      .start_bits    (start_bits[80 * l +: 80]),
      .start_fill    (start_fills[7 * l +: 7]),
      .start_taken   (start_taken[6 * l +: 6])
    );
  end

  // --------------------------------------------------------------------------
  // Emitter, FIFO and output
  // --------------------------------------------------------------------------

  logic [RB:0]   read_row_next;
  logic [RB:0]   written_rows;
  logic [31:0]   port_data [8][3];
  logic          port_valid [8][3];
  logic [RB-1:0] port_row [8][3];
  logic          marker_valid;
  logic [RB:0]   marker_row;
  logic          marker_raw;
  logic [2:0]    marker_pad;
  logic          marker_clear;
  logic [7:0]    header_tmax;
  logic [10:0]   header_total;
  logic [2:0]    header_pad;
  logic          emitter_busy;

  ece_enc_emitter #(
    .ROWS (FIFO_ROWS)
  ) u_emitter (
    .clk             (clk_wr),
    .rst             (rst),
    .advance         (advance),
    .plan_valid      (plan_valid),
    .plan_coded      (plan_coded),
    .plan_first      (plan_first),
    .lane_emits      (lane_emits),
    .write_valid     (emit_valid),
    .write_coded     (emit_coded),
    .write_first     (emit_first),
    .write_last      (emit_last),
    .write_tmax      (emit_tmax),
    .lane_words      (lane_words),
    .lane_fills      (start_fills),
    .lengths         (lengths),
    .write_exponents (emit_exponents),
    .write_signs     (emit_signs),
    .read_row_next   (read_row_next),
    .written_rows    (written_rows),
    .stall_next      (stall_next),
    .port_data       (port_data),
    .port_valid      (port_valid),
    .port_row        (port_row),
    .marker_valid    (marker_valid),
    .marker_row      (marker_row),
    .marker_raw      (marker_raw),
    .marker_pad      (marker_pad),
    .marker_clear    (marker_clear),
    .header_tmax     (header_tmax),
    .header_total    (header_total),
    .header_pad      (header_pad),
    .busy            (emitter_busy)
  );

  logic [RB-1:0] read_row;
  logic [255:0]  read_data;

  ece_enc_fifo #(
    .ROWS (FIFO_ROWS)
  ) u_fifo (
    .clk        (clk_wr),
    .port_data  (port_data),
    .port_valid (port_valid),
    .port_row   (port_row),
    .read_row   (read_row),
    .read_data  (read_data)
  );

  logic output_busy;

  ece_enc_output #(
    .ROWS (FIFO_ROWS)
  ) u_output (
    .clk           (clk),
    .clk_wr        (clk_wr),
    .rst           (rst),
    .rst_ports     (rst_ports),
    .write_row     (written_rows),
    .read_row      (read_row),
    .read_row_next (read_row_next),
    .read_data     (read_data),
    .marker_valid  (marker_valid),
    .marker_row    (marker_row),
    .marker_raw    (marker_raw),
    .marker_pad    (marker_pad),
    .marker_clear  (marker_clear),
    .header_tmax   (header_tmax),
    .header_total  (header_total),
    .header_pad    (header_pad),
    .start_bits    (start_bits),
    .start_fills   (start_fills),
    .start_taken   (start_taken),
    .mc_wr_tdata   (mc_wr_tdata),
    .mc_wr_tvalid  (mc_wr_tvalid),
    .mc_wr_tlast   (mc_wr_tlast),
    .mc_wr_tready  (mc_wr_tready),
    .evt_coded     (evt_coded),
    .evt_raw       (evt_raw),
    .busy          (output_busy)
  );

  // --------------------------------------------------------------------------
  // Activity that keeps the root gate open
  // --------------------------------------------------------------------------

  assign busy = ingest_busy | histogram_busy | builder_busy | slots_busy | (|slot_busy)
              | control_busy | emitter_busy | output_busy;

  // Transfers on the memory side have a gated edge
  always_ff @(posedge clk) begin
    if (!rst_ports && mc_wr_tvalid && mc_wr_tready) begin
      assert (gate_open);
    end
  end

endmodule
