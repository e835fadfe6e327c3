// ============================================================================
// ece_rd_path.sv  Read path from packed blocks to fabric beats
// ============================================================================

module ece_rd_path (
  input  logic         clk,
  input  logic         rst_ports,
  input  logic         rst,
  input  logic         gate_hold,
  input  logic         gate_test_enable,

  // Configuration
  input  logic         cfg_ready,
  input  logic         cfg_enable,

  // Memory-controller read stream
  input  logic [255:0] mc_rd_tdata,
  input  logic         mc_rd_tvalid,
  input  logic         mc_rd_tlast,
  output logic         mc_rd_tready,

  // Fabric read stream
  output logic [255:0] fab_rd_tdata,
  output logic         fab_rd_tvalid,
  output logic         fab_rd_tlast,
  input  logic         fab_rd_tready,

  // Events and word count
  output logic         evt_coded,
  output logic         evt_raw,
  output logic         evt_frame,
  output logic [10:0]  words_taken,
  output logic [10:0]  words_header
);

  // --------------------------------------------------------------------------
  // Root clock gate and wake
  // --------------------------------------------------------------------------

  logic clk_rd;
  logic gate_open;
  logic valid_seen;
  logic ready_seen;
  logic accept_allowed;
  logic busy;

  ece_rd_wake u_wake (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .gate_hold        (gate_hold),
    .gate_test_enable (gate_test_enable),
    .mc_rd_tvalid     (mc_rd_tvalid),
    .mc_rd_tready     (mc_rd_tready),
    .valid_seen       (valid_seen),
    .ready_seen       (ready_seen),
    .accept_allowed   (accept_allowed),
    .busy             (busy),
    .gate_open        (gate_open),
    .clk_rd           (clk_rd)
  );

  // --------------------------------------------------------------------------
  // Ingest
  // --------------------------------------------------------------------------

  logic          write_valid;
  logic          write_slot;
  logic [6:0]    write_row;
  logic [255:0]  write_data;
  logic [511:0]  table_beats;
  logic [1:0]    table_held;
  logic [1791:0] trailer;
  logic          trailer_held;
  logic [1:0]    block_full;
  logic [1:0]    block_read;
  logic [1:0]    block_passed;
  logic [1:0]    block_raw;
  logic [13:0]   block_last;
  logic [5:0]    block_pad;
  logic [21:0]   block_total;
  logic [15:0]   block_tmax;
  logic [9:0]    block_starts;
  logic          reader_start;
  logic          reader_slot;
  logic          ram_release;
  logic          ram_release_slot;
  logic          raw_table_release;
  logic          raw_table_slot;
  logic [1:0]    lanes_pass;
  logic          lanes_start;
  logic          lanes_slot;
  logic          ingest_busy;

  ece_rd_ingest u_ingest (
    .clk               (clk_rd),
    .rst               (rst),
    .mc_rd_tdata       (mc_rd_tdata),
    .mc_rd_tlast       (mc_rd_tlast),
    .mc_rd_tready      (mc_rd_tready),
    .valid_seen        (valid_seen),
    .ready_seen        (ready_seen),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .accept_allowed    (accept_allowed),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_row         (write_row),
    .write_data        (write_data),
    .table_beats       (table_beats),
    .table_held        (table_held),
    .trailer           (trailer),
    .trailer_held      (trailer_held),
    .block_full        (block_full),
    .block_read        (block_read),
    .block_passed      (block_passed),
    .block_raw         (block_raw),
    .block_last        (block_last),
    .block_pad         (block_pad),
    .block_total       (block_total),
    .block_tmax        (block_tmax),
    .block_starts      (block_starts),
    .reader_start      (reader_start),
    .reader_slot       (reader_slot),
    .ram_release       (ram_release),
    .ram_release_slot  (ram_release_slot),
    .raw_table_release (raw_table_release),
    .raw_table_slot    (raw_table_slot),
    .lanes_pass        (lanes_pass),
    .lanes_start       (lanes_start),
    .lanes_slot        (lanes_slot),
    .evt_frame         (evt_frame),
    .busy              (ingest_busy)
  );

  // --------------------------------------------------------------------------
  // Staging RAMs and stream reader
  // --------------------------------------------------------------------------

  logic         read_valid;
  logic         read_slot;
  logic [6:0]   read_row;
  logic [1:0]   capture;
  logic [511:0] rows;
  logic         staging_busy;

  ece_rd_staging u_staging (
    .clk         (clk),
    .clk_rd      (clk_rd),
    .rst         (rst),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_row    (read_row),
    .capture     (capture),
    .rows        (rows),
    .busy        (staging_busy)
  );

  logic [2:0]   rows_valid;
  logic [767:0] rows_data;
  logic [2:0]   rows_last;
  logic         row_first;
  logic         row_raw;
  logic [2:0]   row_pad;
  logic [1:0]   row_pops;
  logic         reader_busy;

  ece_rd_reader u_reader (
    .clk               (clk_rd),
    .rst               (rst),
    .block_full        (block_full),
    .block_read        (block_read),
    .block_raw         (block_raw),
    .block_last        (block_last),
    .block_pad         (block_pad),
    .reader_start      (reader_start),
    .reader_slot       (reader_slot),
    .ram_release       (ram_release),
    .ram_release_slot  (ram_release_slot),
    .raw_table_release (raw_table_release),
    .raw_table_slot    (raw_table_slot),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_row          (read_row),
    .capture           (capture),
    .rows              (rows),
    .table_beats       (table_beats),
    .rows_valid        (rows_valid),
    .rows_data         (rows_data),
    .rows_last         (rows_last),
    .row_first         (row_first),
    .row_raw           (row_raw),
    .row_pad           (row_pad),
    .row_pops          (row_pops),
    .busy              (reader_busy)
  );

  // --------------------------------------------------------------------------
  // Decode tables and sequence
  // --------------------------------------------------------------------------

  logic          next_slot;
  logic          tables_ready;
  logic          tables_slot;
  logic [34:0]   next_limits;
  logic          next_escape_enable;
  logic [7:0]    next_escape_code;
  logic [7:0]    next_escape_mask;
  logic [3:0]    next_escape_length;
  logic [47:0]   next_offsets;
  logic [383:0]  next_symbols;
  logic [7:0]    next_tmax;
  logic          load_loop;
  logic          load_lookup;
  logic          load_symbols;
  logic          tables_busy;

  ece_dec_tables u_tables (
    .clk            (clk_rd),
    .rst            (rst),
    .table_beats    (table_beats),
    .table_held     (table_held),
    .block_full     (block_full),
    .block_raw      (block_raw),
    .next_slot      (next_slot),
    .start          (lanes_start),
    .release_tables (load_symbols),
    .ready          (tables_ready),
    .ready_slot     (tables_slot),
    .limits         (next_limits),
    .escape_enable  (next_escape_enable),
    .escape_code    (next_escape_code),
    .escape_mask    (next_escape_mask),
    .escape_length  (next_escape_length),
    .offsets        (next_offsets),
    .symbols        (next_symbols),
    .busy           (tables_busy)
  );

  logic         load;
  logic         load_tag;
  logic         step;
  logic         step_last;
  logic [15:0]  take;
  logic [11:0]  take_counts;
  logic [15:0]  starve;
  logic         mask_push;
  logic         mask_full;
  logic         lanes_parked;
  logic         raw_load;
  logic         raw_last;
  logic         raw_room;
  logic [1:0]   raw_in_flight;
  logic [2:0]   exponent_space;
  logic         advance;
  logic         advance_raw;
  logic         exponent_push;
  logic         exponent_last;
  logic         group_push_raw;
  logic         control_busy;

  ece_dec_control u_control (
    .clk            (clk_rd),
    .rst            (rst),
    .block_full     (block_full),
    .block_passed   (block_passed),
    .block_raw      (block_raw),
    .block_total    (block_total),
    .block_tmax     (block_tmax),
    .block_starts   (block_starts),
    .trailer_held   (trailer_held),
    .lanes_pass     (lanes_pass),
    .lanes_start    (lanes_start),
    .lanes_slot     (lanes_slot),
    .next_slot      (next_slot),
    .tables_ready   (tables_ready),
    .tables_slot    (tables_slot),
    .load_loop      (load_loop),
    .load_lookup    (load_lookup),
    .load_symbols   (load_symbols),
    .next_tmax      (next_tmax),
    .load           (load),
    .load_tag       (load_tag),
    .step           (step),
    .step_last      (step_last),
    .take           (take),
    .starve         (starve),
    .mask_push      (mask_push),
    .mask_full      (mask_full),
    .lanes_parked   (lanes_parked),
    .raw_load       (raw_load),
    .raw_last       (raw_last),
    .raw_room       (raw_room),
    .raw_in_flight  (raw_in_flight),
    .exponent_space (exponent_space),
    .advance        (advance),
    .advance_raw    (advance_raw),
    .exponent_push  (exponent_push),
    .exponent_last  (exponent_last),
    .group_push_raw (group_push_raw),
    .words_taken    (words_taken),
    .words_header   (words_header),
    .evt_coded      (evt_coded),
    .evt_raw        (evt_raw),
    .busy           (control_busy)
  );

  // --------------------------------------------------------------------------
  // Stream parse and refill
  // --------------------------------------------------------------------------

  logic [2:0]   group_space;
  logic         group_push_first;
  logic [127:0] group_first;
  logic         group_push_second;
  logic [127:0] group_second;
  logic [15:0]  refill_valid;
  logic         refill_tag;
  logic [511:0] refill_words;
  logic [255:0] raw_values;
  logic         refill_busy;

  ece_dec_refill u_refill (
    .clk               (clk_rd),
    .rst               (rst),
    .rows_valid        (rows_valid),
    .rows_data         (rows_data),
    .rows_last         (rows_last),
    .row_first         (row_first),
    .row_raw           (row_raw),
    .row_pad           (row_pad),
    .row_pops          (row_pops),
    .mask_push         (mask_push),
    .mask_take         (take),
    .mask_parts        (take_counts),
    .mask_full         (mask_full),
    .group_space       (group_space),
    .raw_in_flight     (raw_in_flight),
    .group_push_first  (group_push_first),
    .group_first       (group_first),
    .group_push_second (group_push_second),
    .group_second      (group_second),
    .refill_valid      (refill_valid),
    .refill_tag        (refill_tag),
    .refill_words      (refill_words),
    .lanes_parked      (lanes_parked),
    .raw_room          (raw_room),
    .raw_load          (raw_load),
    .raw_last          (raw_last),
    .raw_values        (raw_values),
    .busy              (refill_busy)
  );

  // --------------------------------------------------------------------------
  // Lanes, four groups with a table copy each
  // --------------------------------------------------------------------------

  // Lane lengths and starting words from the captured last seven beats, where
  // stream word m sits in beat m/8 from the end at word 7 - m mod 8
  function automatic logic [31:0] stream_word(input logic [1791:0] beats, input int m);
    return beats[256 * (m / 8) + 32 * (7 - m % 8) +: 32];
  endfunction

  logic [191:0]  lane_lengths;
  logic [1535:0] lane_words;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      lane_lengths[32 * k +: 32] = stream_word(trailer, 1 + k);
    end
    for (int l = 0; l < 16; l++) begin
      for (int j = 0; j < 3; j++) begin
        lane_words[96 * l + 32 * j +: 32] = stream_word(trailer, 8 + 3 * l + j);
      end
    end
  end

  logic [127:0] exponents;
  logic [127:0] raw_groups;

  for (genvar g = 0; g < 4; g++) begin : g_group
    ece_dec_group u_group (
      .clk                (clk_rd),
      .rst                (rst),
      .load_loop          (load_loop),
      .load_lookup        (load_lookup),
      .load_symbols       (load_symbols),
      .next_limits        (next_limits),
      .next_escape_enable (next_escape_enable),
      .next_escape_code   (next_escape_code),
      .next_escape_mask   (next_escape_mask),
      .next_escape_length (next_escape_length),
      .next_offsets       (next_offsets),
      .next_symbols       (next_symbols),
      .next_tmax          (next_tmax),
      .load               (load),
      .load_tag           (load_tag),
      .load_lengths       (lane_lengths[48 * g +: 48]),
      .load_words         (lane_words[384 * g +: 384]),
      .step               (step),
      .step_last          (step_last),
      .take               (take[4 * g +: 4]),
      .take_count         (take_counts[3 * g +: 3]),
      .starve             (starve[4 * g +: 4]),
      .refill_valid       (refill_valid[4 * g +: 4]),
      .refill_tag         (refill_tag),
      .refill_words       (refill_words[128 * g +: 128]),
      .raw_load           (raw_load),
      .raw_values         (raw_values[64 * g +: 64]),
      .advance            (advance),
      .advance_raw        (advance_raw),
      .exponents          (exponents[32 * g +: 32]),
      .sign_mantissas     (raw_groups[32 * g +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic output_busy;

  ece_rd_output u_output (
    .clk               (clk),
    .clk_rd            (clk_rd),
    .rst_ports         (rst_ports),
    .rst               (rst),
    .exponent_push     (exponent_push),
    .exponents         (exponents),
    .exponent_last     (exponent_last),
    .exponent_space    (exponent_space),
    .group_push_first  (group_push_first),
    .group_first       (group_first),
    .group_push_second (group_push_second),
    .group_second      (group_second),
    .group_push_raw    (group_push_raw),
    .group_raw         (raw_groups),
    .group_space       (group_space),
    .fab_rd_tdata      (fab_rd_tdata),
    .fab_rd_tvalid     (fab_rd_tvalid),
    .fab_rd_tlast      (fab_rd_tlast),
    .fab_rd_tready     (fab_rd_tready),
    .busy              (output_busy)
  );

  assign busy = ingest_busy | staging_busy | reader_busy | tables_busy | control_busy |
                refill_busy | output_busy;

  // A beat offered on fab_rd, and each event, has its gated edge
  always_ff @(posedge clk) begin
    if (!rst_ports) begin
      assert (!fab_rd_tvalid || gate_open);
      assert (!(evt_coded || evt_raw || evt_frame) || gate_open);
    end
  end

endmodule
