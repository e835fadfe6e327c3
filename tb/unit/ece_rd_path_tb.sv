// ============================================================================
// ece_rd_path_tb.sv  Read path against the block format vectors
// ============================================================================

`timescale 1ns / 1ps

module ece_rd_path_tb;

  localparam int MAX_BEATS  = 32768;
  localparam int MAX_BLOCKS = 256;

  // Send list actions
  localparam int SEND_BEAT  = 0;
  localparam int SEND_DRAIN = 1;
  localparam int SEND_RESET = 2;
  localparam int SEND_IDLE  = 3;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  string case_name = "typical";
  string test_name = "stream";
  int    seed      = 1;
  int    gaps      = 0;
  int    holds     = 0;
  int    rounds    = 40;
  int    source    = 0;
  real   period_ns = 0.68;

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
  logic         fab_rd_tready = 1'b0;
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
  // Vectors, the beats to send and the beats to expect
  // --------------------------------------------------------------------------

  logic [255:0] fab_beats [MAX_BEATS];
  logic [259:0] mem_beats [MAX_BEATS];
  logic [31:0]  meta [3];
  int           blocks;
  int           mem_count;
  int           mem_start [MAX_BLOCKS + 1];

  logic [255:0] send_data [MAX_BEATS];
  logic         send_last [MAX_BEATS];
  int           send_action [MAX_BEATS];
  int           send_target [MAX_BEATS];
  int           send_count = 0;
  int           beat_total = 0;
  int           expect_block [MAX_BLOCKS];
  int           expect_count = 0;
  int           coded_expected = 0;
  bit           coded_corrupt [MAX_BLOCKS];
  int           raw_expected = 0;
  int           frame_expected = 0;

  task automatic add_beat(input logic [255:0] data, input logic last);
    send_data[send_count]   = data;
    send_last[send_count]   = last;
    send_action[send_count] = SEND_BEAT;
    send_count++;
    beat_total++;
  endtask

  task automatic add_action(input int action);
    send_action[send_count] = action;
    send_target[send_count] = expect_count;
    send_count++;
  endtask

  // A case block as the write path sent it, or part of it
  task automatic add_block(input int k, input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      add_beat(mem_beats[mem_start[k] + i][255:0], mem_beats[mem_start[k] + i][256]);
    end
  endtask

  task automatic expect_case_block(input int k);
    expect_block[expect_count] = k;
    expect_count++;
    if (mem_start[k + 1] - mem_start[k] >= 128) begin
      raw_expected++;
    end else begin
      coded_corrupt[coded_expected] = 1'b0;
      coded_expected++;
    end
  endtask

  // Junk beats of a block that the framing drops
  task automatic add_junk(input int count);
    for (int i = 0; i < count; i++) begin
      add_beat({8{$urandom}}, i == count - 1);
    end
    frame_expected++;
  endtask

  // The fabric beats of a case block sent as a raw block of count beats
  task automatic add_raw_copy(input int k, input int count);
    for (int i = 0; i < count; i++) begin
      add_beat(i < 128 ? fab_beats[128 * k + i] : {8{$urandom}}, i == count - 1);
    end
    expect_block[expect_count] = k;
    expect_count++;
    raw_expected++;
    if (count > 128) begin
      frame_expected++;
    end
  endtask

  // A raw block of random beats, kept as an extra block past the case ones
  int extra_blocks = 0;

  task automatic add_random_raw();
    int k;
    k = blocks + extra_blocks;
    extra_blocks++;
    for (int i = 0; i < 128; i++) begin
      fab_beats[128 * k + i] = {8{$urandom}};
    end
    add_raw_copy(k, 128);
  endtask

  // The beats are random, a case block's fabric beats, or its memory-side
  // beats repeated (source 0, 1 and 2). Half the table beats are given
  // lengths of 8 or less and half the headers short lane lengths, so that
  // live code tables and lanes that run out of words are reached.
  task automatic add_corrupt(input int count);
    logic [255:0] data;
    logic [191:0] lengths;
    int           k;
    k = $urandom_range(blocks - 1);
    for (int i = 0; i < count; i++) begin
      case (source)
        1:       data = fab_beats[128 * k + i];
        2:       data = mem_beats[mem_start[k] + i % (mem_start[k + 1] - mem_start[k])][255:0];
        default: data = {8{$urandom}};
      endcase
      if (i == 0 && $urandom_range(1) == 1) begin
        for (int b = 0; b < 64; b++) begin
          data[4 * b +: 4] = 4'($urandom_range(8));
        end
      end
      if (i == count - 1 && $urandom_range(1) == 1) begin
        for (int l = 0; l < 16; l++) begin
          lengths[12 * l +: 12] = 12'($urandom_range(2047, 128));
        end
        for (int w = 0; w < 6; w++) begin
          data[32 * (6 - w) +: 32] = lengths[32 * w +: 32];
        end
      end
      add_beat(data, i == count - 1);
    end
    expect_block[expect_count] = -1;
    expect_count++;
    coded_corrupt[coded_expected] = 1'b1;
    coded_expected++;
  endtask

  initial begin
    int b;
    int cut;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("holds=%d", holds));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("source=%d", source));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $readmemh({"tests/cases/", case_name, "_fab.hex"}, fab_beats);
    $readmemh({"tests/cases/", case_name, "_mem.hex"}, mem_beats);
    $readmemh({"tests/cases/", case_name, "_meta.hex"}, meta);
    blocks    = int'(meta[0]);
    mem_count = int'(meta[1]);

    b = 0;
    mem_start[0] = 0;
    for (int i = 0; i < mem_count; i++) begin
      if (mem_beats[i][256]) begin
        b++;
        mem_start[b] = i + 1;
      end
    end

    // Rows left in both slots by random raw blocks, then a corrupt block and a
    // case block that must decode exactly
    if (test_name == "corrupt") begin
      for (int r = 0; r < rounds; r++) begin
        repeat ($urandom_range(2)) begin
          add_random_raw();
        end
        if ($urandom_range(3) == 0) begin
          add_junk($urandom_range(75, 60));
        end
        case (r % 3)
          0:       add_corrupt(76);
          1:       add_corrupt(127);
          default: add_corrupt($urandom_range(126, 77));
        endcase
        add_block(r % blocks, 0, mem_start[r % blocks + 1] - mem_start[r % blocks]);
        expect_case_block(r % blocks);
      end
    end

    for (int k = 0; k < blocks && test_name != "corrupt"; k++) begin
      if (test_name == "frame") begin
        case (k)
          1: add_junk(40);
          2: add_raw_copy(1, 131);
          3: add_junk(1);
          4: add_junk(71);
          5: add_raw_copy(4, 128);
          default: ;
        endcase
      end
      if (test_name == "idle") begin
        add_action(SEND_IDLE);
      end
      if (test_name == "raw") begin
        // Every block sent raw, back to back
        add_raw_copy(k, 128);
      end else if (test_name == "reset" && k == blocks / 2) begin
        // Reset in the middle of a block, whose tail then arrives as a short block
        cut = mem_start[k + 1] - mem_start[k] - 40;
        add_action(SEND_DRAIN);
        add_block(k, 0, cut);
        add_action(SEND_RESET);
        add_block(k, cut, 40);
        frame_expected++;
      end else begin
        add_block(k, 0, mem_start[k + 1] - mem_start[k]);
        expect_case_block(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count and reset
  // --------------------------------------------------------------------------

  int cycle = 0;
  int resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // rst_n is held low for the minimum of 32 cycles, and the configuration is
  // ready some cycles after the reset sequence ends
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
  // Memory-side source
  // --------------------------------------------------------------------------

  int sent = 0;
  int last_beat_cycle [MAX_BLOCKS];
  int sent_blocks = 0;
  int received = 0;

  initial begin
    pulse_reset();
    cfg_enable = 1'b1;
    repeat (10) @(negedge clk);
    for (int i = 0; i < send_count; i++) begin
      case (send_action[i])
        SEND_DRAIN: begin
          wait (received == 128 * send_target[i]);
        end
        SEND_RESET: begin
          resets++;
          pulse_reset();
        end
        SEND_IDLE: begin
          repeat ($urandom_range(600)) @(negedge clk);
        end
        default: begin
          if (gaps != 0) begin
            while ($urandom_range(99) < gaps) begin
              @(negedge clk);
            end
          end
          mc_rd_tdata  = send_data[i];
          mc_rd_tlast  = send_last[i];
          mc_rd_tvalid = 1'b1;
          do begin
            @(posedge clk);
          end while (!mc_rd_tready);
          sent++;
          if (send_last[i]) begin
            last_beat_cycle[sent_blocks] = cycle;
            sent_blocks++;
          end
          @(negedge clk);
          mc_rd_tvalid = 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fabric sink and checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int coded_seen = 0;
  int raw_seen = 0;
  int frame_seen = 0;
  int word_errors = 0;
  int done_cycle [MAX_BLOCKS];
  int first_out_cycle = -1;
  int quiet = 0;

  always @(negedge clk) begin
    fab_rd_tready <= holds == 0 || $urandom_range(99) >= holds;
  end

  logic [255:0] sign_mantissa_mask;

  always_comb begin
    sign_mantissa_mask = '1;
    for (int i = 0; i < 16; i++) begin
      sign_mantissa_mask[16 * i + 7 +: 8] = 8'h00;
    end
  end

  // Handshake outputs are low from the cycle after the first reset edge
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst_ports;
  end

  always @(posedge clk) begin
    if (rst_ports && reset_seen) begin
      if (mc_rd_tready !== 1'b0 || fab_rd_tvalid !== 1'b0) begin
        $display("BENCH FAIL: handshake output not low in reset at cycle %0d", cycle);
        errors++;
      end
    end else if (resets == 0 && cycle > 40 &&
                 ($isunknown(mc_rd_tready) || $isunknown(fab_rd_tvalid))) begin
      $display("BENCH FAIL: unknown handshake output at cycle %0d", cycle);
      errors++;
    end

    if (fab_rd_tvalid && fab_rd_tready) begin
      int k;
      int s;
      k = expect_block[received / 128];
      s = received % 128;
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
      end
      if (received / 128 >= expect_count) begin
        $display("BENCH FAIL: beat %0d beyond the expected blocks", received);
        errors++;
      end else if (k < 0) begin
        // Only the framing and the known sign-mantissa bytes of a corrupt block
        if (fab_rd_tlast !== (s == 127) || $isunknown(fab_rd_tdata & sign_mantissa_mask)) begin
          if (errors < 8) begin
            $display("BENCH FAIL: corrupt block beat %0d at cycle %0d, last %b, data %h", s, cycle,
                     fab_rd_tlast, fab_rd_tdata);
          end
          errors++;
        end
      end else if (fab_rd_tdata !== fab_beats[128 * k + s] || fab_rd_tlast !== (s == 127)) begin
        if (errors < 8) begin
          $display("BENCH FAIL: block %0d beat %0d differs at cycle %0d", k, s, cycle);
          $display("  got    %h last %b", fab_rd_tdata, fab_rd_tlast);
          $display("  wanted %h", fab_beats[128 * k + s]);
        end
        errors++;
      end
      if (s == 127) begin
        done_cycle[received / 128] = cycle;
      end
      received++;
    end

    if (evt_coded) begin
      coded_seen++;
      if (words_taken != words_header && !coded_corrupt[coded_seen - 1]) begin
        if (word_errors < 4) begin
          $display("words taken %0d, header %0d at cycle %0d", words_taken, words_header, cycle);
        end
        word_errors++;
      end
    end
    raw_seen   += int'(evt_raw);
    frame_seen += int'(evt_frame);
  end

  // Steady cycles per block, from the fourth block on where there are enough
  task automatic report();
    int skip;
    int n;
    real per_block;
    n    = expect_count;
    skip = n > 6 ? 3 : 0;
    if (n > 1) begin
      per_block = real'(done_cycle[n - 1] - done_cycle[skip]) / real'(n - 1 - skip);
      $display("blocks %0d, steady cycles per block %0.2f", n, per_block);
      $write("cycles between block ends:");
      for (int k = 1; k < n; k++) begin
        $write(" %0d", done_cycle[k] - done_cycle[k - 1]);
      end
      $write("\n");
    end
    $display("first fab_rd beat %0d cycles after the last beat of block 0",
             first_out_cycle - last_beat_cycle[0]);
    $display("events: coded %0d of %0d, raw %0d of %0d, frame %0d of %0d",
             coded_seen, coded_expected, raw_seen, raw_expected, frame_seen, frame_expected);
  endtask

  initial begin
    int last_received;
    last_received = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (received != last_received || !rst_n) begin
        quiet = 0;
        last_received = received;
      end else begin
        quiet++;
      end
      if (received == 128 * expect_count && sent == beat_total) begin
        repeat (20) @(posedge clk);
        report();
        if (coded_seen != coded_expected || raw_seen != raw_expected || frame_seen != frame_expected) begin
          $display("BENCH FAIL: event counts differ");
          errors++;
        end
        if (word_errors != 0) begin
          $display("BENCH FAIL: %0d blocks with a word count other than the header's", word_errors);
          errors++;
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
      if (quiet > 5000) begin
        report();
        $display("received %0d of %0d beats, sent %0d", received, 128 * expect_count, sent);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
