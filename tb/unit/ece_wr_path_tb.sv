// ============================================================================
// ece_wr_path_tb.sv  Write path against the block format vectors
// ============================================================================

`timescale 1ns / 1ps

module ece_wr_path_tb;

  localparam int MAX_BEATS  = 4096;
  localparam int MAX_BLOCKS = 64;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------

  // test=stream  blocks back to back
  // test=frame   short and long blocks between the good ones
  // test=enable  the enable falls inside a block and rises later
  // test=idle    long idle gaps between blocks
  // test=reset   reset in the middle of traffic, then the next blocks
  // test=tmax    cfg_tmax changes around first beats offered in a planned cycle
  string case_dir = "tests/cases";
  string case_name = "typical";
  string test_name = "stream";
  int    seed = 1;
  int    gaps = 0;
  real   period_ns = 0.68;

  // --------------------------------------------------------------------------
  // Clock, reset and the path
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_ports = 1'b1;
  logic         rst = 1'b0;
  logic         gate_hold = 1'b1;
  logic         cfg_ready = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [7:0]   cfg_tmax;
  logic [255:0] fab_wr_tdata = '0;
  logic         fab_wr_tvalid = 1'b0;
  logic         fab_wr_tlast = 1'b0;
  logic         fab_wr_tready;
  logic [255:0] mc_wr_tdata;
  logic         mc_wr_tvalid;
  logic         mc_wr_tlast;
  logic         mc_wr_tready = 1'b0;
  logic         evt_coded;
  logic         evt_raw;
  logic         evt_frame;

  always #(period_ns / 2.0) clk = !clk;

  ece_wr_path dut (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .rst              (rst),
    .gate_hold        (gate_hold),
    .gate_test_enable (1'b0),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_enable),
    .cfg_tmax         (cfg_tmax),
    .fab_wr_tdata     (fab_wr_tdata),
    .fab_wr_tvalid    (fab_wr_tvalid),
    .fab_wr_tlast     (fab_wr_tlast),
    .fab_wr_tready    (fab_wr_tready),
    .mc_wr_tdata      (mc_wr_tdata),
    .mc_wr_tvalid     (mc_wr_tvalid),
    .mc_wr_tlast      (mc_wr_tlast),
    .mc_wr_tready     (mc_wr_tready),
    .evt_coded        (evt_coded),
    .evt_raw          (evt_raw),
    .evt_frame        (evt_frame)
  );

  // --------------------------------------------------------------------------
  // Vectors and the beats to send
  // --------------------------------------------------------------------------

  logic [255:0] fab_beats [MAX_BEATS];
  logic [256:0] mem_beats [MAX_BEATS];
  logic [31:0]  meta [3];
  int           blocks;
  int           mem_count;
  int           mem_start [MAX_BLOCKS + 1];

  logic [255:0] send_data [MAX_BEATS];
  logic         send_last [MAX_BEATS];
  int           send_block [MAX_BEATS];
  int           send_count;
  int           frame_expected;
  int           reset_beat;
  logic [7:0]   case_tmax;

  // Junk beats of a misframed block
  task automatic add_junk(input int count, input bit last);
    for (int i = 0; i < count; i++) begin
      send_data[send_count]  = {8{$urandom}};
      send_last[send_count]  = last && i == count - 1;
      send_block[send_count] = -1;
      send_count++;
    end
  endtask

  // Options and vectors are read before any other process looks at them
  initial begin
    int b;
    void'($value$plusargs("dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $readmemh({case_dir, "/", case_name, "_fab.hex"}, fab_beats);
    $readmemh({case_dir, "/", case_name, "_mem.hex"}, mem_beats);
    $readmemh({case_dir, "/", case_name, "_meta.hex"}, meta);
    blocks    = int'(meta[0]);
    mem_count = int'(meta[1]);
    cfg_tmax  = meta[2][7:0];
    case_tmax = meta[2][7:0];

    b = 0;
    mem_start[0] = 0;
    for (int i = 0; i < mem_count; i++) begin
      if (mem_beats[i][256]) begin
        b++;
        mem_start[b] = i + 1;
      end
    end

    send_count     = 0;
    frame_expected = 0;
    for (int k = 0; k < blocks; k++) begin
      if (test_name == "frame" && k == 1) begin
        add_junk(50, 1'b1);
        frame_expected++;
      end
      if (test_name == "frame" && k == 2) begin
        add_junk(1, 1'b1);
        frame_expected++;
      end
      if (test_name == "frame" && k == 3) begin
        add_junk(140, 1'b1);
        frame_expected++;
      end
      if (test_name == "frame" && k == 4) begin
        add_junk(127, 1'b1);
        add_junk(129, 1'b1);
        frame_expected += 2;
      end
      for (int s = 0; s < 128; s++) begin
        send_data[send_count]  = fab_beats[128 * k + s];
        send_last[send_count]  = s == 127;
        send_block[send_count] = k;
        send_count++;
      end
    end
    reset_beat = test_name == "reset" ? 128 * (blocks / 2) + 60 : -1;
  end

  // --------------------------------------------------------------------------
  // Reset, configuration and memory-side readiness
  // --------------------------------------------------------------------------

  int   cycle = 0;
  logic start = 1'b0;
  logic in_reset = 1'b1;
  int   resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reset sequence as the reset controller gives it: handshake outputs first,
  // then the logic, and the root gate held open for eight cycles after
  task automatic apply_reset(input int length);
    in_reset   = 1'b1;
    rst_ports <= 1'b1;
    cfg_ready <= 1'b0;
    @(posedge clk);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    rst       <= 1'b0;
    rst_ports <= 1'b0;
    repeat (8) @(posedge clk);
    gate_hold <= 1'b0;
    repeat (20) @(posedge clk);
    cfg_ready <= 1'b1;
    in_reset   = 1'b0;
  endtask

  initial begin
    #0.001;
    apply_reset(32);
    cfg_enable <= 1'b1;
    repeat (30) @(posedge clk);
    start <= 1'b1;
  end

  always @(posedge clk) begin
    mc_wr_tready <= gaps == 0 || $urandom_range(99) >= gaps;
  end

  // --------------------------------------------------------------------------
  // Fabric source, holding each beat until it transfers
  // --------------------------------------------------------------------------

  int   sent = 0;
  int   pause = 0;
  int   first_accept [MAX_BLOCKS];
  int   last_accept [MAX_BLOCKS];
  int   enable_errors = 0;
  logic enable_seen = 1'b1;
  logic skip_done = 1'b0;
  int   accepted_blocks = 0;
  int   partial = 0;

  // A plan offers the first beat of a block in cycle plan_cycle, once tready
  // has been high for two cycles without a beat. Every plan keeps cfg_tmax at
  // the case maximum in the cycle before the offer, which decides tready, and
  // puts another value (wrong_tmax) in some of the cycles around it. Plan
  // kind 6 also lowers the enable in the offer cycle and kind 7 in the cycle
  // before, and both restore the enable and the maximum on one edge.
  localparam int RESTORE = 300;

  logic [7:0] wrong_tmax;
  int         plan_block = 0;
  int         plan_cycle = 0;
  int         plan_kind = 0;
  int         plans = 0;
  int         plan_misses = 0;
  int         ready_run = 0;
  int         offset;
  bit         right;

  assign wrong_tmax = case_tmax ^ 8'h5A;

  always @(posedge clk) begin
    int next;
    next = sent;
    if (fab_wr_tvalid && fab_wr_tready) begin
      if (send_block[sent] >= 0 && sent % 128 == 0 || send_block[sent] >= 0 && send_block[sent - 1] < 0) begin
        first_accept[send_block[sent]] = cycle;
        if (!enable_seen) begin
          enable_errors++;
        end
      end
      if (send_last[sent] && send_block[sent] >= 0) begin
        last_accept[send_block[sent]] = cycle;
        accepted_blocks++;
      end
      partial = send_last[sent] ? 0 : partial + 1;
      next = sent + 1;
    end
    enable_seen = cfg_enable;
    if (in_reset || rst_ports) begin
      fab_wr_tvalid <= 1'b0;
      partial = 0;
      if (sent >= reset_beat && reset_beat >= 0 && !skip_done) begin
        while (next < send_count && send_block[next] == send_block[reset_beat]) begin
          next++;
        end
        skip_done = 1'b1;
      end
    end
    sent = next;

    // Plans of the tmax test
    ready_run = fab_wr_tready && !fab_wr_tvalid ? ready_run + 1 : 0;
    if (test_name == "tmax" && start && !in_reset) begin
      if (plan_block > 0 && cycle == plan_cycle + 1) begin
        if ((fab_wr_tvalid && fab_wr_tready) != (plan_kind != 7)) begin
          $display("first beat of block %0d, plan %0d: taken %0d in its planned cycle", plan_block,
                   plan_kind, fab_wr_tvalid && fab_wr_tready);
          plan_misses++;
        end
      end
      if (next % 128 == 0 && next > 0 && next < send_count && next / 128 != plan_block
          && ready_run >= 2) begin
        plan_block = next / 128;
        plan_cycle = cycle + 3;
        plan_kind  = (plan_block + seed) % 8;
        plans++;
      end
      if (plan_block > 0) begin
        offset = cycle - plan_cycle;
        case (plan_kind)
          0:       right = offset == -1;
          1:       right = offset >= -1;
          2:       right = offset >= -2;
          3:       right = offset <= -1;
          4:       right = offset <= 0;
          5:       right = offset <= 1;
          6:       right = offset <= -1 || offset >= RESTORE;
          default: right = offset <= -2 || offset >= RESTORE;
        endcase
        cfg_tmax <= right ? case_tmax : wrong_tmax;
        if (plan_kind >= 6) begin
          cfg_enable <= right;
        end
      end
    end

    if (start && !in_reset && (!fab_wr_tvalid || fab_wr_tready)) begin
      if (test_name == "tmax" && next % 128 == 0 && next > 0 && next < send_count) begin
        fab_wr_tvalid <= next / 128 == plan_block && cycle == plan_cycle;
        fab_wr_tdata  <= send_data[next];
        fab_wr_tlast  <= send_last[next];
      end else if (pause > 0) begin
        pause--;
        fab_wr_tvalid <= 1'b0;
      end else if (gaps != 0 && $urandom_range(99) < gaps) begin
        pause = $urandom_range(0, 7);
        fab_wr_tvalid <= 1'b0;
      end else if (test_name == "idle" && next % 128 == 0 && next > 0 && fab_wr_tvalid) begin
        pause = $urandom_range(200, 600);
        fab_wr_tvalid <= 1'b0;
      end else if (next < send_count) begin
        fab_wr_tvalid <= 1'b1;
        fab_wr_tdata  <= send_data[next];
        fab_wr_tlast  <= send_last[next];
      end else begin
        fab_wr_tvalid <= 1'b0;
      end
    end
  end

  // The enable falls in the middle of block 1 and rises 300 cycles later
  initial begin
    if (test_name == "enable") begin
      wait (sent == 128 + 40);
      @(posedge clk);
      cfg_enable <= 1'b0;
      repeat (300) @(posedge clk);
      cfg_enable <= 1'b1;
    end
  end

  // Reset in the middle of the input of a block
  initial begin
    if (test_name == "reset") begin
      wait (sent == reset_beat);
      @(posedge clk);
      resets++;
      gate_hold <= 1'b1;
      apply_reset(32);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int received = 0;
  int block_out = 0;
  int block_beat = 0;
  int errors = 0;
  int coded_events = 0;
  int raw_events = 0;
  int frame_events = 0;
  int first_sent [MAX_BLOCKS];
  int last_sent [MAX_BLOCKS];
  int idle_ready = 0;
  int quiet = 0;
  int unknown_outputs = 0;
  bit reset_done = 1'b0;

  // Every output but tdata is known from the end of the power-on reset, which
  // starts from unknown state in a four-state simulator
  always @(negedge clk) begin
    if (!rst_ports) begin
      reset_done = 1'b1;
    end
    if (reset_done
        && $isunknown({fab_wr_tready, mc_wr_tvalid, mc_wr_tlast, evt_coded, evt_raw, evt_frame})) begin
      if (unknown_outputs < 4) begin
        $display("unknown output at cycle %0d: tready %b, tvalid %b, tlast %b, events %b%b%b", cycle,
                 fab_wr_tready, mc_wr_tvalid, mc_wr_tlast, evt_coded, evt_raw, evt_frame);
      end
      unknown_outputs++;
    end
  end

  always @(posedge clk) begin
    if (rst_ports) begin
      // Blocks in flight are dropped, and the next block sent is expected
      if (reset_beat >= 0 && resets > 0) begin
        block_out       = (reset_beat / 128) + 1;
        received        = mem_start[block_out];
        block_beat      = 0;
        accepted_blocks = block_out;
      end
    end else begin
      if (evt_coded) coded_events++;
      if (evt_raw) raw_events++;
      if (evt_frame) frame_events++;
      // With every accepted block sent and no input, ready must have fallen
      quiet = (mc_wr_tvalid || fab_wr_tvalid || partial != 0 || block_out != accepted_blocks) ? 0 : quiet + 1;
      if (fab_wr_tready && quiet > 20) begin
        idle_ready++;
      end
      if (mc_wr_tvalid && mc_wr_tready) begin
        if (received >= mem_count) begin
          $display("extra beat %0d", received);
          errors++;
        end else if ({mc_wr_tlast, mc_wr_tdata} !== mem_beats[received]) begin
          if (errors < 4) begin
            $display("beat %0d of block %0d differs", received, block_out);
            $display("  got  %0d %h", mc_wr_tlast, mc_wr_tdata);
            $display("  want %0d %h", mem_beats[received][256], mem_beats[received][255:0]);
          end
          errors++;
        end
        if (block_beat == 0) begin
          first_sent[block_out] = cycle;
        end
        block_beat++;
        if (mc_wr_tlast) begin
          last_sent[block_out] = cycle;
          block_out++;
          block_beat = 0;
        end
        received++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    int limit;
    int skipped;
    bit pass;
    #1;
    limit = 4000 + 600 * blocks * (gaps != 0 || test_name == "idle" ? 4 : 1);
    while (cycle < limit && block_out < blocks) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    skipped = test_name == "reset" ? (reset_beat / 128) + 1 : 0;
    $display("case %s, test %s: %0d blocks, %0d of %0d beats, %0d errors", case_name, test_name,
             block_out, received, mem_count, errors);
    if (block_out == blocks && blocks > 2 && test_name == "stream") begin
      $display("fabric cycles per block %0.2f, memory cycles per block %0.2f",
               real'(first_accept[blocks - 1] - first_accept[0]) / real'(blocks - 1),
               real'(last_sent[blocks - 1] - last_sent[1]) / real'(blocks - 2));
      $display("last fabric beat to first and last memory beat %0d and %0d cycles",
               first_sent[0] - last_accept[0], last_sent[0] - last_accept[0]);
    end
    $display("events: %0d coded, %0d raw, %0d frame", coded_events, raw_events, frame_events);
    if (test_name == "tmax") begin
      $display("tmax plans: %0d of %0d blocks, %0d not taken as planned", plans, blocks - 1, plan_misses);
    end
    pass = block_out == blocks && received == mem_count && errors == 0
        && frame_events == frame_expected && enable_errors == 0 && idle_ready == 0
        && unknown_outputs == 0 && plan_misses == 0;
    if (test_name == "tmax") begin
      pass = pass && plans == blocks - 1;
    end
    if (test_name == "reset") begin
      pass = pass && coded_events + raw_events >= blocks - skipped;
    end else begin
      pass = pass && coded_events + raw_events == blocks;
    end
    if (enable_errors != 0) begin
      $display("%0d first beats accepted while disabled", enable_errors);
    end
    if (idle_ready != 0) begin
      $display("ready high for %0d idle cycles", idle_ready);
    end
    if (unknown_outputs != 0) begin
      $display("%0d cycles with an unknown output after reset", unknown_outputs);
    end
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
