// ============================================================================
// ece_rd_rate_tb.sv  Read block spacing, which ece_rd_path_tb does not judge
// ============================================================================

`timescale 1ns / 1ps

module ece_rd_rate_tb;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_BLOCKS  = 64;
  localparam int BLOCK_BEATS = 128;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  // The blocks are offered in groups of group_blocks, each group after the
  // last beat of the one before and idle cycles with no input
  string case_dir     = "tests/cases";
  string case_name    = "queued_rate";
  int    group_blocks = 0;
  int    idle         = 200;
  real   period_ns    = 0.68;

  // --------------------------------------------------------------------------
  // Clock, reset and the path
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ports;
  logic         rst;
  logic         gate_hold;
  logic         cfg_ready = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [255:0] mc_rd_tdata = '0;
  logic         mc_rd_tvalid = 1'b0;
  logic         mc_rd_tlast = 1'b0;
  logic         mc_rd_tready;
  logic [255:0] fab_rd_tdata;
  logic         fab_rd_tvalid;
  logic         fab_rd_tlast;
  logic         fab_rd_tready = 1'b1;
  logic         evt_coded;
  logic         evt_raw;
  logic         evt_frame;
  logic [10:0]  words_taken;
  logic [10:0]  words_header;

  always #(period_ns / 2.0) clk = !clk;

  ece_reset_ctrl u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_ports (rst_ports),
    .rst_logic (rst),
    .gate_hold (gate_hold)
  );

  ece_rd_path dut (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .rst              (rst),
    .gate_hold        (gate_hold),
    .gate_test_enable (1'b0),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_enable),
    .mc_rd_tdata      (mc_rd_tdata),
    .mc_rd_tvalid     (mc_rd_tvalid),
    .mc_rd_tlast      (mc_rd_tlast),
    .mc_rd_tready     (mc_rd_tready),
    .fab_rd_tdata     (fab_rd_tdata),
    .fab_rd_tvalid    (fab_rd_tvalid),
    .fab_rd_tlast     (fab_rd_tlast),
    .fab_rd_tready    (fab_rd_tready),
    .evt_coded        (evt_coded),
    .evt_raw          (evt_raw),
    .evt_frame        (evt_frame),
    .words_taken      (words_taken),
    .words_header     (words_header)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [255:0] fab_beats [MAX_BEATS];
  logic [259:0] mem_beats [MAX_BEATS];
  logic [31:0]  meta [3];
  int           blocks;
  int           mem_count;
  int           coded_expected;
  int           raw_expected;

  initial begin
    int length;
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("group=%d", group_blocks));
    void'($value$plusargs("idle=%d", idle));
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh({case_dir, "/", case_name, "_fab.hex"}, fab_beats);
    $readmemh({case_dir, "/", case_name, "_mem.hex"}, mem_beats);
    $readmemh({case_dir, "/", case_name, "_meta.hex"}, meta);
    blocks    = int'(meta[0]);
    mem_count = int'(meta[1]);
    if (group_blocks <= 0) begin
      group_blocks = blocks;
    end

    coded_expected = 0;
    raw_expected   = 0;
    length         = 0;
    for (int i = 0; i < mem_count; i++) begin
      length++;
      if (mem_beats[i][256]) begin
        if (length >= BLOCK_BEATS) begin
          raw_expected++;
        end else begin
          coded_expected++;
        end
        length = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count and reset
  // --------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // rst_n held low for the minimum of 32 cycles, as in the read path bench
  task automatic pulse_reset();
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_ready = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (24) @(negedge clk);
    cfg_ready = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Memory-side source, every beat back to back after an idle spell
  // --------------------------------------------------------------------------

  int sent = 0;
  int sent_blocks = 0;
  int received = 0;

  initial begin
    pulse_reset();
    cfg_enable = 1'b1;
    for (int i = 0; i < mem_count; i++) begin
      if (sent_blocks % group_blocks == 0 && (i == 0 || mem_beats[i - 1][256])) begin
        mc_rd_tvalid = 1'b0;
        mc_rd_tlast  = 1'b0;
        wait (received == BLOCK_BEATS * sent_blocks);
        repeat (idle) @(negedge clk);
      end
      mc_rd_tdata  = mem_beats[i][255:0];
      mc_rd_tlast  = mem_beats[i][256];
      mc_rd_tvalid = 1'b1;
      do begin
        @(posedge clk);
      end while (!mc_rd_tready);
      sent++;
      sent_blocks += int'(mem_beats[i][256]);
      @(negedge clk);
    end
    mc_rd_tvalid = 1'b0;
    mc_rd_tlast  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Fabric sink and checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int first_beat [MAX_BLOCKS];
  int spacing_errors = 0;
  int gap_cycles = 0;
  int coded_seen = 0;
  int raw_seen = 0;
  int frame_seen = 0;
  int word_errors = 0;

  always @(posedge clk) begin
    int k;
    int s;
    k = received / BLOCK_BEATS;
    s = received % BLOCK_BEATS;

    // Beats 1 to 127 of a block follow its first with no idle cycle
    if (!fab_rd_tvalid && s != 0 && received < BLOCK_BEATS * blocks) begin
      if (gap_cycles < 8) begin
        $display("BENCH ERROR: fab_rd_tvalid low before beat %0d of block %0d at cycle %0d", s, k, cycle);
      end
      gap_cycles++;
    end

    if (fab_rd_tvalid && fab_rd_tready) begin
      if (k >= blocks) begin
        $display("BENCH ERROR: beat %0d beyond the %0d blocks of the case", received, blocks);
        errors++;
      end else if (fab_rd_tdata !== fab_beats[BLOCK_BEATS * k + s]
                   || fab_rd_tlast !== (s == BLOCK_BEATS - 1)) begin
        if (errors < 8) begin
          $display("BENCH ERROR: block %0d beat %0d differs at cycle %0d", k, s, cycle);
          $display("  got    %h last %b", fab_rd_tdata, fab_rd_tlast);
          $display("  wanted %h", fab_beats[BLOCK_BEATS * k + s]);
        end
        errors++;
      end
      if (s == 0 && k < blocks) begin
        first_beat[k] = cycle;
        if (k % group_blocks != 0 && cycle - first_beat[k - 1] != BLOCK_BEATS) begin
          $display("BENCH ERROR: first beat of block %0d %0d cycles after that of block %0d", k,
                   cycle - first_beat[k - 1], k - 1);
          spacing_errors++;
        end
      end
      received++;
    end

    if (evt_coded) begin
      coded_seen++;
      if (words_taken != words_header) begin
        if (word_errors < 4) begin
          $display("BENCH ERROR: words taken %0d, header %0d at cycle %0d", words_taken, words_header, cycle);
        end
        word_errors++;
      end
    end
    raw_seen   += int'(evt_raw);
    frame_seen += int'(evt_frame);
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic report();
    $write("cycles between first fab_rd beats:");
    for (int k = 1; k < blocks && k <= received / BLOCK_BEATS; k++) begin
      if (k % group_blocks == 0) begin
        $write(" |");
      end else begin
        $write(" %0d", first_beat[k] - first_beat[k - 1]);
      end
    end
    $write("\n");
    $display("case %s: %0d blocks, %0d of %0d beats, %0d data errors", case_name, blocks, received,
             BLOCK_BEATS * blocks, errors);
    $display("spacing errors %0d, idle cycles inside blocks %0d", spacing_errors, gap_cycles);
    $display("events: coded %0d of %0d, raw %0d of %0d, frame %0d", coded_seen, coded_expected, raw_seen,
             raw_expected, frame_seen);
  endtask

  initial begin
    int quiet;
    int last_received;
    quiet = 0;
    last_received = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      quiet = received == last_received ? quiet + 1 : 0;
      last_received = received;
      if (received >= BLOCK_BEATS * blocks && sent == mem_count) begin
        repeat (20) @(posedge clk);
        report();
        if (coded_seen != coded_expected || raw_seen != raw_expected || frame_seen != 0) begin
          $display("BENCH ERROR: event counts differ");
          errors++;
        end
        if (word_errors != 0) begin
          errors++;
        end
        if (errors == 0 && spacing_errors == 0 && gap_cycles == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
      if (quiet > 5000) begin
        report();
        $display("BENCH ERROR: watchdog, %0d of %0d beats sent", sent, mem_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
