// ============================================================================
// milos_ece_tb.sv  Self-checking top-level testbench of Milos-ECE
// ============================================================================

`timescale 1ns/1ps

module milos_ece_tb;

  import ece_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CROSSING_NS      = 140.0;
  localparam real SETTLE_NS        = 170.0;
  localparam int  CORE_RESET_MIN   = 32;
  localparam int  REG_RESET_MIN    = 8;
  localparam int  RESET_ACT_EDGES  = 3;
  localparam int  RELEASE_EDGES    = 2;
  localparam int  WAKE_EDGES       = 2;
  localparam int  ASLEEP_CYCLES    = 32;
  localparam int  ERROR_PRINTS     = 20;
  localparam real WINDOW_FROM_NS   = 1000.0;
  localparam int  WINDOW_CYCLES    = 3000;
  localparam int  RAW_RUN_BLOCKS   = 40;
  localparam int  RATE_BLOCKS      = 12;
  localparam real RATE_LIMIT       = 128.5;
  localparam int  ESCAPE_RUN_STEPS = 4;
  localparam int  ESCAPE_GAP_STEPS = 1;
  localparam int  ESCAPE_RUNS      = 16;

  real    period_ns;
  real    reg_period_ns;
  real    reg_phase_ns;
  real    watchdog_ns;
  real    window_from_ns;
  int     window_cycles;
  int     seed;
  string  test_name;
  bit     bench_ready;

  // ==========================================================================
  // Design
  // ==========================================================================

  bit           clk;
  bit           reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic [255:0] fab_wr_tdata;
  logic         fab_wr_tvalid;
  logic         fab_wr_tlast;
  logic         fab_wr_tready;
  logic [255:0] fab_rd_tdata;
  logic         fab_rd_tvalid;
  logic         fab_rd_tlast;
  logic         fab_rd_tready;
  logic [255:0] mc_wr_tdata;
  logic         mc_wr_tvalid;
  logic         mc_wr_tlast;
  logic         mc_wr_tready;
  logic [255:0] mc_rd_tdata;
  logic         mc_rd_tvalid;
  logic         mc_rd_tlast;
  logic         mc_rd_tready;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  milos_ece dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_wr_tdata  (fab_wr_tdata),
    .fab_wr_tvalid (fab_wr_tvalid),
    .fab_wr_tlast  (fab_wr_tlast),
    .fab_wr_tready (fab_wr_tready),
    .fab_rd_tdata  (fab_rd_tdata),
    .fab_rd_tvalid (fab_rd_tvalid),
    .fab_rd_tlast  (fab_rd_tlast),
    .fab_rd_tready (fab_rd_tready),
    .mc_wr_tdata   (mc_wr_tdata),
    .mc_wr_tvalid  (mc_wr_tvalid),
    .mc_wr_tlast   (mc_wr_tlast),
    .mc_wr_tready  (mc_wr_tready),
    .mc_rd_tdata   (mc_rd_tdata),
    .mc_rd_tvalid  (mc_rd_tvalid),
    .mc_rd_tlast   (mc_rd_tlast),
    .mc_rd_tready  (mc_rd_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ece_tb_random random;
  ece_tb_source fab_wr_source;
  ece_tb_source mc_rd_source;
  ece_tb_sink   mc_wr_sink;
  ece_tb_sink   fab_rd_sink;

  ece_tb_block  wr_expect[$];
  ece_tb_block  rd_expect[$];
  bit [7:0]     tmax_candidates[$];
  int           wr_headers[$];

  bit           loopback;
  bit           wr_closed;
  bit           rd_closed;
  bit           keep_write_partial;
  bit           expect_silence;
  bit           expect_asleep;
  bit           wake_wr;
  bit           wake_rd;
  bit           outputs_armed;
  bit           reg_armed;

  longint       cycle;
  int           core_low_edges;
  int           core_high_edges;
  int           core_last_low;
  bit           core_flushed;
  int           reg_low_edges;
  int           reg_high_edges;
  int           reg_last_low;
  realtime      clk_rise_time;
  realtime      reg_rise_time;

  bit           pend_fab_wr;
  bit           pend_mc_rd;
  bit           pend_mc_wr;
  bit           pend_fab_rd;
  bit           prev_mc_wr_valid;
  bit           prev_mc_wr_ready;
  bit [255:0]   prev_mc_wr_data;
  bit           prev_mc_wr_last;
  bit           prev_fab_rd_valid;
  bit           prev_fab_rd_ready;
  bit [255:0]   prev_fab_rd_data;
  bit           prev_fab_rd_last;

  int           wr_coded_count;
  int           wr_raw_count;
  int           rd_coded_count;
  int           rd_raw_count;
  int           rd_last_total;
  bit           counts_known;
  int           wr_first_beats;
  int           rd_first_beats;
  int           wr_checked;
  int           rd_checked;

  bit           window_open;
  int           window_fab_wr;
  int           window_mc_rd;
  int           window_mc_wr;
  int           window_fab_rd;

  bit           reg_busy;
  bit           rdata_hold_valid;
  bit [31:0]    rdata_hold;

  ece_tb_report report;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    report.fail(message);
  endfunction

  function automatic void note(string message);
    report.note(message);
  endfunction

  function automatic string describe(ece_tb_block expected, ece_tb_block got);
    int at;
    at = expected.first_difference(got);
    if (at < 0) begin
      return "equal";
    end
    if (at >= expected.size() || at >= got.size()) begin
      return $sformatf("%0d beats expected, %0d received", expected.size(), got.size());
    end
    return $sformatf("%0d beats expected, %0d received, first difference at beat %0d: expected %0b/%h received %0b/%h",
                     expected.size(), got.size(), at, expected.last[at], expected.beat[at],
                     got.last[at], got.beat[at]);
  endfunction

  // ==========================================================================
  // Clock and reset edge tracking
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;
    if (rst_n !== 1'b1) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_last_low = core_low_edges;
      end
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_rise_time = $realtime;
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
    end else begin
      if (reg_low_edges > 0) begin
        reg_last_low = reg_low_edges;
      end
      reg_low_edges = 0;
      reg_high_edges = reg_high_edges + 1;
    end
  end

  // Reset has acted on the handshake outputs, or has just been released
  function automatic bit core_quiet();
    if (rst_n !== 1'b1) begin
      return core_low_edges >= RESET_ACT_EDGES;
    end
    return core_high_edges <= RELEASE_EDGES && core_last_low >= RESET_ACT_EDGES;
  endfunction

  function automatic bit core_resetting();
    return rst_n !== 1'b1 || core_high_edges <= RELEASE_EDGES;
  endfunction

  function automatic bit reg_quiet();
    if (reg_rst_n !== 1'b1) begin
      return reg_low_edges >= RESET_ACT_EDGES;
    end
    return reg_high_edges <= RELEASE_EDGES && reg_last_low >= RESET_ACT_EDGES;
  endfunction

  // Handshake outputs are registers, so they change only on a rising edge
  always @(fab_wr_tready or mc_rd_tready or mc_wr_tvalid or fab_rd_tvalid) begin
    if (outputs_armed && $realtime != clk_rise_time) begin
      fail("a stream handshake output changed between rising edges of clk");
    end
  end

  always @(reg_ack) begin
    if (reg_armed && $realtime != reg_rise_time) begin
      fail("reg_ack changed between rising edges of reg_clk");
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void write_block_started(ece_tb_block block);
    wr_first_beats++;
    if (wake_wr) begin
      wake_wr = 0;
      if (fab_wr_source.first_cycles[$] - fab_wr_source.offered_at != WAKE_EDGES) begin
        fail($sformatf("fab_wr took the first beat of %s on an idle path %0d edges after offering it, not %0d",
                       block.name, fab_wr_source.first_cycles[$] - fab_wr_source.offered_at, WAKE_EDGES));
      end
    end
    if (wr_closed) begin
      fail($sformatf("fab_wr accepted the first beat of %s while the write path is disabled", block.name));
    end
    if (block.mode == EXPECT_CODE) begin
      block.maximum.delete();
      foreach (tmax_candidates[i]) begin
        block.maximum.push_back(tmax_candidates[i]);
      end
    end
  endfunction

  function automatic void write_block_taken(ece_tb_block block);
    if (block.mode != EXPECT_NONE) begin
      wr_expect.push_back(block);
    end
  endfunction

  function automatic void read_block_started(ece_tb_block block);
    rd_first_beats++;
    if (wake_rd) begin
      wake_rd = 0;
      if (mc_rd_source.first_cycles[$] - mc_rd_source.offered_at != WAKE_EDGES) begin
        fail($sformatf("mc_rd took the first beat of %s on an idle path %0d edges after offering it, not %0d",
                       block.name, mc_rd_source.first_cycles[$] - mc_rd_source.offered_at, WAKE_EDGES));
      end
    end
    if (rd_closed) begin
      fail($sformatf("mc_rd accepted the first beat of %s while the read path is disabled", block.name));
    end
  endfunction

  function automatic void read_block_taken(ece_tb_block block);
    if (block.mode != EXPECT_NONE) begin
      rd_expect.push_back(block);
    end
    if (block.size() >= MIN_CODED_BEATS && block.size() < BLOCK_BEATS) begin
      rd_coded_count++;
      rd_last_total = block.header_total();
    end else if (block.size() == BLOCK_BEATS) begin
      rd_raw_count++;
    end else begin
      counts_known = 0;
    end
    if (block.mode == EXPECT_ANY) begin
      counts_known = 0;
    end
  endfunction

  function automatic void memory_block_out(ece_tb_block got, bit overrun);
    ece_tb_block expected;
    ece_tb_block coded;
    ece_tb_block item;
    bit          matched;
    string       detail;

    if (overrun) begin
      fail("mc_wr sent 128 beats without TLAST");
    end
    if (got.size() < MIN_CODED_BEATS) begin
      fail($sformatf("mc_wr block of %0d beats, below the smallest coded block", got.size()));
    end
    if (got.size() < BLOCK_BEATS) begin
      wr_coded_count++;
      wr_headers.push_back(got.header_maximum());
    end else begin
      wr_raw_count++;
      wr_headers.push_back(-1);
    end
    if (wr_expect.size() == 0) begin
      fail($sformatf("mc_wr sent a block of %0d beats that no accepted fabric block explains", got.size()));
      return;
    end
    expected = wr_expect.pop_front();
    wr_checked++;
    matched = 0;
    detail = "";
    if (expected.mode == EXPECT_EXACT) begin
      matched = expected.stream.same(got);
      if (!matched) begin
        detail = describe(expected.stream, got);
      end
    end else begin
      foreach (expected.maximum[i]) begin
        if (!matched) begin
          coded = ece_tb_coder::encode(expected, expected.maximum[i]);
          matched = coded.same(got);
          if (!matched && i == 0) begin
            detail = describe(coded, got);
          end
        end
      end
      if (!matched) begin
        detail = $sformatf("%0d candidate maxima, header maximum %0d, first: %s",
                           expected.maximum.size(), got.header_maximum(), detail);
      end
    end
    if (!matched) begin
      fail($sformatf("mc_wr stream of %s: %s", expected.name, detail));
    end
    if (loopback) begin
      item = new({expected.name, " loop"});
      foreach (got.beat[i]) begin
        item.add(got.beat[i], got.last[i]);
      end
      item.mode = EXPECT_EXACT;
      item.origin = expected;
      mc_rd_source.queue.push_back(item);
    end
  endfunction

  function automatic void fabric_block_out(ece_tb_block got, bit overrun);
    ece_tb_block expected;
    if (overrun) begin
      fail("fab_rd sent 128 beats without TLAST");
    end else if (got.size() != BLOCK_BEATS) begin
      fail($sformatf("fab_rd block ended with TLAST on beat %0d", got.size()));
    end
    if (rd_expect.size() == 0) begin
      fail("fab_rd sent a block that no accepted memory-side block explains");
      return;
    end
    expected = rd_expect.pop_front();
    rd_checked++;
    if (expected.mode == EXPECT_EXACT && !expected.origin.same(got)) begin
      fail($sformatf("fab_rd beats of %s: %s", expected.name, describe(expected.origin, got)));
    end
  endfunction

  // Blocks in flight are lost when the core reset acts
  function automatic void core_flush();
    if (keep_write_partial && fab_wr_source.mid_block()) begin
      fab_wr_source.current.mode = EXPECT_NONE;
    end else begin
      fab_wr_source.restart();
    end
    mc_rd_source.restart();
    mc_wr_sink.drop();
    fab_rd_sink.drop();
    wr_expect.delete();
    rd_expect.delete();
    wr_coded_count = 0;
    wr_raw_count = 0;
    rd_coded_count = 0;
    rd_raw_count = 0;
    rd_last_total = -1;
    counts_known = 1;
  endfunction

  // ==========================================================================
  // Stream agents, all on the falling edge of clk
  // ==========================================================================

  function automatic void stream_step();
    bit fab_wr_done;
    bit mc_rd_done;
    bit mc_wr_done;
    bit fab_rd_done;
    bit quiet;
    logic [255:0] known_mask;

    // Transfers on the last rising edge
    fab_wr_done = pend_fab_wr;
    mc_rd_done = pend_mc_rd;
    mc_wr_done = pend_mc_wr;
    fab_rd_done = pend_fab_rd;

    // Beats of the activity window
    if (window_open) begin
      window_fab_wr += fab_wr_done;
      window_mc_rd += mc_rd_done;
      window_mc_wr += mc_wr_done;
      window_fab_rd += fab_rd_done;
    end

    fab_wr_source.step(fab_wr_done, cycle);
    if (fab_wr_source.first_taken) begin
      write_block_started(fab_wr_source.event_block);
    end
    if (fab_wr_source.last_taken) begin
      write_block_taken(fab_wr_source.event_block);
    end
    mc_rd_source.step(mc_rd_done, cycle);
    if (mc_rd_source.first_taken) begin
      read_block_started(mc_rd_source.event_block);
    end
    if (mc_rd_source.last_taken) begin
      read_block_taken(mc_rd_source.event_block);
    end
    if (mc_wr_done) begin
      if (mc_wr_sink.take(prev_mc_wr_data, prev_mc_wr_last, cycle)) begin
        memory_block_out(mc_wr_sink.done_block, mc_wr_sink.overrun);
      end
    end
    if (fab_rd_done) begin
      if (fab_rd_sink.take(prev_fab_rd_data, prev_fab_rd_last, cycle)) begin
        fabric_block_out(fab_rd_sink.done_block, fab_rd_sink.overrun);
      end
    end

    // Core reset
    if (rst_n !== 1'b1 && core_low_edges >= RESET_ACT_EDGES && !core_flushed) begin
      core_flush();
      core_flushed = 1;
      fab_wr_source.step(1'b0, cycle);
      mc_rd_source.step(1'b0, cycle);
    end
    if (rst_n === 1'b1) begin
      core_flushed = 0;
    end

    // Checks of the design outputs
    quiet = core_quiet();
    if (outputs_armed) begin
      if ($isunknown({fab_wr_tready, mc_rd_tready, mc_wr_tvalid, fab_rd_tvalid})) begin
        fail("a stream handshake output is unknown after reset");
      end
      if (mc_wr_tvalid === 1'b1 && $isunknown({mc_wr_tlast, mc_wr_tdata})) begin
        fail("mc_wr offers a beat with unknown bits");
      end
      // A corrupt block's exponents are not specified, but its sign and mantissa bits past the stream end are zero
      known_mask = '1;
      if (rd_expect.size() > 0 && rd_expect[0].mode == EXPECT_ANY) begin
        for (int i = 0; i < 16; i++) begin
          known_mask[16 * i + 7 +: 8] = 8'h00;
        end
      end
      if (fab_rd_tvalid === 1'b1 && $isunknown({fab_rd_tlast, fab_rd_tdata & known_mask})) begin
        fail($sformatf("fab_rd offers a beat with unknown bits in %s: %h",
                       (rd_expect.size() > 0) ? rd_expect[0].name : "no expected block", fab_rd_tdata));
      end
      if (quiet && (fab_wr_tready !== 1'b0 || mc_rd_tready !== 1'b0 ||
                    mc_wr_tvalid !== 1'b0 || fab_rd_tvalid !== 1'b0)) begin
        fail($sformatf("handshake outputs not low in core reset (tready fab_wr %b mc_rd %b, tvalid mc_wr %b fab_rd %b)",
                       fab_wr_tready, mc_rd_tready, mc_wr_tvalid, fab_rd_tvalid));
      end
      if (expect_silence && (mc_wr_tvalid !== 1'b0 || fab_rd_tvalid !== 1'b0)) begin
        fail("an output stream offers a beat although no block was sent");
      end
      if (expect_asleep && (fab_wr_tready !== 1'b0 || mc_rd_tready !== 1'b0)) begin
        fail($sformatf("tready high on an idle direction with no beat offered (fab_wr %b, mc_rd %b)",
                       fab_wr_tready, mc_rd_tready));
      end
      if (!core_resetting()) begin
        if (prev_mc_wr_valid && !prev_mc_wr_ready &&
            (mc_wr_tvalid !== 1'b1 || mc_wr_tdata !== prev_mc_wr_data || mc_wr_tlast !== prev_mc_wr_last)) begin
          fail("mc_wr changed or withdrew a beat before it transferred");
        end
        if (prev_fab_rd_valid && !prev_fab_rd_ready &&
            (fab_rd_tvalid !== 1'b1 || fab_rd_tdata !== prev_fab_rd_data || fab_rd_tlast !== prev_fab_rd_last)) begin
          fail("fab_rd changed or withdrew a beat before it transferred");
        end
      end
    end

    // Drive the inputs for the next rising edge
    fab_wr_tvalid = fab_wr_source.valid;
    fab_wr_tdata = fab_wr_source.data;
    fab_wr_tlast = fab_wr_source.tlast;
    mc_rd_tvalid = mc_rd_source.valid;
    mc_rd_tdata = mc_rd_source.data;
    mc_rd_tlast = mc_rd_source.tlast;
    mc_wr_sink.next_ready();
    fab_rd_sink.next_ready();
    mc_wr_tready = mc_wr_sink.ready;
    fab_rd_tready = fab_rd_sink.ready;

    // Transfers that the next rising edge will make
    pend_fab_wr = fab_wr_source.valid && fab_wr_tready === 1'b1;
    pend_mc_rd = mc_rd_source.valid && mc_rd_tready === 1'b1;
    // Outputs from the random start state are not judged before the power-on reset acts
    pend_mc_wr = outputs_armed && mc_wr_tvalid === 1'b1 && mc_wr_sink.ready;
    pend_fab_rd = outputs_armed && fab_rd_tvalid === 1'b1 && fab_rd_sink.ready;
    prev_mc_wr_valid = outputs_armed && mc_wr_tvalid === 1'b1;
    prev_mc_wr_ready = mc_wr_sink.ready;
    prev_mc_wr_data = mc_wr_tdata;
    prev_mc_wr_last = mc_wr_tlast === 1'b1;
    prev_fab_rd_valid = outputs_armed && fab_rd_tvalid === 1'b1;
    prev_fab_rd_ready = fab_rd_sink.ready;
    prev_fab_rd_data = fab_rd_tdata;
    prev_fab_rd_last = fab_rd_tlast === 1'b1;
  endfunction

  always @(negedge clk) begin
    if (bench_ready) begin
      stream_step();
    end
  end

  // ==========================================================================
  // Register agent
  // ==========================================================================

  always @(negedge reg_clk) begin
    if (bench_ready && reg_armed) begin
      if (reg_quiet() && reg_ack !== 1'b0) begin
        fail("reg_ack not low in register reset");
      end
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown after reset");
      end
      if (!reg_busy && reg_ack !== 1'b0 && !reg_quiet()) begin
        fail("reg_ack high with no request");
      end
      if (!reg_busy && rdata_hold_valid && reg_rdata !== rdata_hold) begin
        fail("reg_rdata changed before the next access completed");
      end
    end
    if (reg_rst_n !== 1'b1) begin
      rdata_hold_valid = 0;
    end
  end

  // Requests of the tests, served one at a time by the agent process below
  bit         request_start;
  bit         request_done;
  bit         request_write;
  bit [7:0]   request_address;
  bit [31:0]  request_wdata;
  bit [31:0]  request_rdata;
  int         request_latency;
  bit         request_now;
  int         request_hold;

  // A latency of 1 requires reg_ack on the first rising edge after the request
  initial begin : register_agent
    int waited;
    request_start = 0;
    request_done = 0;
    forever begin
      wait (request_start);
      if (!request_now) begin
        @(negedge reg_clk);
      end
      if (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && !reg_quiet()) begin
        fail("a request started while reg_ack was high");
      end
      reg_busy = 1;
      reg_we = request_write;
      reg_addr = request_address;
      reg_wdata = request_wdata;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (reg_ack !== 1'b1 && rdata_hold_valid && reg_rdata !== rdata_hold) begin
          fail("reg_rdata changed before the next access completed");
        end
      end while (reg_ack !== 1'b1 && waited < 64);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for a %s of 0x%02h", request_write ? "write" : "read", request_address));
      end else if (request_latency == 1 && waited != 1) begin
        fail($sformatf("reg_ack for 0x%02h rose on edge %0d after the request, not the first",
                       request_address, waited));
      end else if (waited > request_latency) begin
        fail($sformatf("reg_ack for 0x%02h took %0d edges, more than %0d", request_address, waited,
                       request_latency));
      end
      rdata_hold_valid = 0;
      request_rdata = reg_rdata;
      if (!request_write) begin
        if ($isunknown(reg_rdata)) begin
          fail($sformatf("read of 0x%02h returned unknown bits", request_address));
        end
        rdata_hold = reg_rdata;
        rdata_hold_valid = 1;
      end
      repeat (request_hold) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1) begin
          fail("reg_ack fell while the request was still high");
        end
      end
      reg_req = 1'b0;
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack did not fall on the first edge that sampled the request low");
      end
      reg_busy = 0;
      request_start = 0;
      request_done = 1;
    end
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input int latency = 1, input bit now = 0,
                            input int hold = 0);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_latency = latency;
    request_now = now;
    request_hold = hold;
    request_done = 0;
    request_start = 1;
    wait (request_done);
    rdata = request_rdata;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected,
                            input bit [31:0] mask, input string label);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     label, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Two round trips of the crossing after the last access
  task automatic settle();
    #(SETTLE_NS);
    @(negedge clk);
  endtask

  task automatic power_on(input int core_cycles, input int reg_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (RESET_ACT_EDGES) @(posedge clk);
        @(negedge clk);
        outputs_armed = 1;
      end
      begin
        repeat (RESET_ACT_EDGES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_armed = 1;
      end
    join
    wait_reg(RESET_ACT_EDGES + RELEASE_EDGES);
    @(negedge clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Tensor maxima that a block starting now may carry
  task automatic set_candidates(input int first, input int second = -1, input int third = -1);
    tmax_candidates.delete();
    tmax_candidates.push_back(8'(first));
    if (second >= 0) begin
      tmax_candidates.push_back(8'(second));
    end
    if (third >= 0) begin
      tmax_candidates.push_back(8'(third));
    end
  endtask

  task automatic add_candidate(input bit [7:0] value);
    foreach (tmax_candidates[i]) begin
      if (tmax_candidates[i] == value) begin
        return;
      end
    end
    tmax_candidates.push_back(value);
  endtask

  task automatic set_tmax(input bit [7:0] value);
    add_candidate(value);
    reg_write(ADDR_TMAX, {24'h0, value});
    settle();
    set_candidates(value);
  endtask

  // A direction is marked open before its enable is written and closed once a clear has settled
  task automatic configure(input bit [1:0] enables, input bit [7:0] maximum);
    set_tmax(maximum);
    wr_closed = wr_closed && !enables[0];
    rd_closed = rd_closed && !enables[1];
    reg_write(ADDR_CTRL, {30'h0, enables});
    settle();
    wr_closed = !enables[0];
    rd_closed = !enables[1];
  endtask

  task automatic wait_ready(input string label);
    bit [31:0] status;
    int tries;
    tries = 0;
    status = 0;
    while (tries < 40 && (status & STATUS_READY) == 0) begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end
    if ((status & STATUS_READY) == 0) begin
      fail($sformatf("%s: STATUS.READY did not rise", label));
    end
  endtask

  function automatic bit drained();
    return !fab_wr_source.busy() && !mc_rd_source.busy() && wr_expect.size() == 0 &&
           rd_expect.size() == 0 && !mc_wr_sink.partial() && !fab_rd_sink.partial();
  endfunction

  task automatic wait_drain(input int limit, input string label);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (fab_wr %0d queued, mc_rd %0d queued, %0d and %0d outputs due, partial outputs %0b %0b)",
                     label, limit, fab_wr_source.queue.size() + (fab_wr_source.current != null),
                     mc_rd_source.queue.size() + (mc_rd_source.current != null),
                     wr_expect.size(), rd_expect.size(), mc_wr_sink.partial(), fab_rd_sink.partial()));
    end
  endtask

  task automatic wait_write_idle(input int limit, input string label);
    int waited;
    waited = 0;
    while (fab_wr_source.busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (fab_wr_source.busy()) begin
      fail($sformatf("%s: fab_wr did not take its blocks in %0d cycles", label, limit));
    end
  endtask

  // An idle direction has its root clock gate closed, so tready stays low
  // until tvalid has been registered, and the next first beat of each
  // direction is then timed
  task automatic check_asleep(input int cycles);
    expect_asleep = 1;
    wait_clk(cycles);
    expect_asleep = 0;
    wake_wr = 1;
    wake_rd = 1;
  endtask

  function automatic ece_tb_block copy_block(ece_tb_block block, string name);
    ece_tb_block item;
    item = new(name);
    foreach (block.beat[i]) begin
      item.add(block.beat[i], block.last[i]);
    end
    item.mode = block.mode;
    item.origin = block.origin;
    item.stream = block.stream;
    return item;
  endfunction

  // A fabric block for the write path, checked against the coder
  task automatic send_write(input ece_tb_block fab);
    fab.mode = EXPECT_CODE;
    fab_wr_source.queue.push_back(fab);
  endtask

  // A memory-side block for the read path, checked against its fabric block
  task automatic send_read(input ece_tb_block fab, input bit [7:0] maximum);
    ece_tb_block item;
    item = ece_tb_coder::encode(fab, maximum);
    item.name = {fab.name, " read"};
    item.mode = EXPECT_EXACT;
    item.origin = fab;
    mc_rd_source.queue.push_back(item);
  endtask

  task automatic send_beats(input ece_tb_source source, input ece_tb_block item);
    source.queue.push_back(item);
  endtask

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  bit [255:0] vector_fab [0:2047];
  bit [259:0] vector_mem [0:2047];
  bit [31:0]  vector_meta [0:2];

  // Fabric blocks and their memory-side streams from tests/cases
  task automatic load_case(input string name, output ece_tb_block fab[$], output ece_tb_block mem[$],
                           output bit [7:0] maximum);
    string       path;
    int          handle;
    int          blocks;
    int          beats;
    int          line;
    ece_tb_block block;
    ece_tb_block coded;
    bit [259:0]  entry;

    fab.delete();
    mem.delete();
    maximum = 8'h7F;
    path = {"tests/cases/", name, "_meta.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("test vectors %s are missing", path));
      return;
    end
    $fclose(handle);
    foreach (vector_meta[i]) begin
      vector_meta[i] = 0;
    end
    $readmemh({"tests/cases/", name, "_meta.hex"}, vector_meta);
    $readmemh({"tests/cases/", name, "_fab.hex"}, vector_fab);
    $readmemh({"tests/cases/", name, "_mem.hex"}, vector_mem);
    blocks = vector_meta[0];
    beats = vector_meta[1];
    maximum = vector_meta[2][7:0];
    if (blocks < 1 || blocks > 16 || beats > 2048) begin
      fail($sformatf("%s: meta file gives %0d blocks and %0d beats", name, blocks, beats));
      return;
    end
    for (int b = 0; b < blocks; b++) begin
      block = new($sformatf("%s block %0d", name, b));
      for (int s = 0; s < BLOCK_BEATS; s++) begin
        block.add(vector_fab[BLOCK_BEATS * b + s], s == BLOCK_BEATS - 1);
      end
      fab.push_back(block);
    end
    block = null;
    for (line = 0; line < beats; line++) begin
      entry = vector_mem[line];
      if (block == null) begin
        block = new($sformatf("%s stream %0d", name, mem.size()));
      end
      block.add(entry[255:0], entry[256]);
      if (entry[256]) begin
        mem.push_back(block);
        block = null;
      end
    end
    if (block != null || mem.size() != blocks) begin
      fail($sformatf("%s: memory-side file holds %0d complete blocks for %0d fabric blocks", name,
                     mem.size(), blocks));
      return;
    end

    // The vectors come from the reference model, so a disagreement with the bench coder is only reported
    foreach (fab[b]) begin
      coded = ece_tb_coder::encode(fab[b], maximum);
      if (!coded.same(mem[b])) begin
        note($sformatf("%s: vector differs from the bench coder (%s)", fab[b].name, describe(mem[b], coded)));
      end
    end
  endtask

  task automatic send_case_write(input ece_tb_block fab[$], input ece_tb_block mem[$], input string tag);
    ece_tb_block item;
    foreach (fab[b]) begin
      item = copy_block(fab[b], {fab[b].name, tag});
      item.mode = EXPECT_EXACT;
      item.stream = mem[b];
      fab_wr_source.queue.push_back(item);
    end
  endtask

  task automatic send_case_read(input ece_tb_block fab[$], input ece_tb_block mem[$], input string tag);
    ece_tb_block item;
    foreach (mem[b]) begin
      item = copy_block(mem[b], {mem[b].name, tag});
      item.mode = EXPECT_EXACT;
      item.origin = fab[b];
      mc_rd_source.queue.push_back(item);
    end
  endtask

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  task automatic check_counters(input string label);
    bit [31:0] expected;
    int        total;
    if (!counts_known) begin
      return;
    end
    settle();
    expected = {wr_raw_count[15:0], wr_coded_count[15:0]};
    reg_expect(ADDR_WR_COUNT, expected, 32'hFFFF_FFFF, {label, ": WR_COUNT"});
    expected = {rd_raw_count[15:0], rd_coded_count[15:0]};
    reg_expect(ADDR_RD_COUNT, expected, 32'hFFFF_FFFF, {label, ": RD_COUNT"});
    total = (rd_last_total < 0) ? 0 : rd_last_total;
    expected = {5'h0, total[10:0], 5'h0, total[10:0]};
    reg_expect(ADDR_RD_WORDS, expected, 32'hFFFF_FFFF, {label, ": RD_WORDS"});
  endtask

  task automatic check_status(input bit [31:0] expected, input string label);
    settle();
    reg_expect(ADDR_STATUS, expected, 32'hFFFF_FFFF, label);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STATUS_WR_FRAME | STATUS_RD_FRAME);
  endtask

  // Mean cycles per block between first beats, after the pipeline fill
  function automatic real block_cycles(longint first_cycles[$], int from, int upto);
    if (upto > first_cycles.size() - 1) begin
      upto = first_cycles.size() - 1;
    end
    if (upto <= from) begin
      return 0.0;
    end
    return real'(first_cycles[upto] - first_cycles[from]) / real'(upto - from);
  endfunction

  function automatic real cycle_ns(longint at);
    return (real'(at) - 0.5) * period_ns;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  real worst_wr_cycles;
  real worst_rd_cycles;

  // Cycles per block from the first beat of the third block to that of the
  // last, which leaves out the pipeline fill and drain
  task automatic measure_rate(input string label, input int wr_from, input int wr_blocks,
                              input int rd_from, input int rd_blocks, input bit judged = 1);
    real wr_cycles;
    real rd_cycles;

    wr_cycles = block_cycles(fab_wr_source.first_cycles, wr_from + 2, wr_from + wr_blocks - 1);
    rd_cycles = block_cycles(fab_rd_sink.first_cycles, rd_from + 2, rd_from + rd_blocks - 1);
    $display("FIGURE %s_wr_block_cycles %0.2f", label, wr_cycles);
    $display("FIGURE %s_rd_block_cycles %0.2f", label, rd_cycles);
    if (fab_wr_source.first_cycles.size() < wr_from + wr_blocks ||
        fab_rd_sink.first_cycles.size() < rd_from + rd_blocks) begin
      fail($sformatf("%s: %0d of %0d write and %0d of %0d read blocks measured", label,
                     fab_wr_source.first_cycles.size() - wr_from, wr_blocks,
                     fab_rd_sink.first_cycles.size() - rd_from, rd_blocks));
    end
    if (!judged) begin
      return;
    end
    if (wr_cycles > RATE_LIMIT || rd_cycles > RATE_LIMIT) begin
      fail($sformatf("%s took %0.2f cycles a block to write and %0.2f to read, more than %0.1f",
                     label, wr_cycles, rd_cycles, RATE_LIMIT));
    end
    if (wr_cycles > worst_wr_cycles) begin
      worst_wr_cycles = wr_cycles;
    end
    if (rd_cycles > worst_rd_cycles) begin
      worst_rd_cycles = rd_cycles;
    end
  endtask

  // Bench-made blocks back to back on fab_wr, each looped back into mc_rd
  task automatic sustain(input string label, input ece_tb_block blocks[$], input bit coded = 1);
    int wr_from;
    int rd_from;

    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    foreach (blocks[b]) begin
      if ((ece_tb_coder::encode(blocks[b], 8'h7F).size() < BLOCK_BEATS) != coded) begin
        fail($sformatf("%s is %0s by the bench coder", blocks[b].name, coded ? "not coded" : "coded"));
      end
      send_write(blocks[b]);
    end
    wait_drain(200 * blocks.size() + 2000, label);
    measure_rate(label, wr_from, blocks.size(), rd_from, blocks.size());
  endtask

  task automatic run_workload();
    ece_tb_block fab[$];
    ece_tb_block mem[$];
    ece_tb_block blocks[$];
    ece_tb_block block;
    int          counts[$];
    int          value_bins[$];
    bit [7:0]    maximum;
    real         load_start;
    real         load_end;
    real         idle_start;
    real         idle_end;
    int          wr_from;
    int          rd_from;

    power_on(100, 16);
    configure(2'b11, 8'h7F);
    check_asleep(ASLEEP_CYCLES);
    loopback = 1;
    worst_wr_cycles = 0.0;
    worst_rd_cycles = 0.0;

    // 7-bit codes in bins 0 to 62, a 5-bit code in bin 5
    for (int bin = 0; bin < 63; bin++) begin
      counts.push_back((bin == 5) ? 126 : 31);
      value_bins.push_back(bin);
    end
    for (int b = 0; b < RATE_BLOCKS; b++) begin
      blocks.push_back(ece_tb_maker::make_counted_block(random, counts, value_bins, 8'h7F,
                                                        $sformatf("dense7 block %0d", b)));
    end
    sustain("dense7", blocks);

    // 8-bit codes in bins 1 to 62, in one run of 58 steps
    counts.delete();
    value_bins.delete();
    blocks.delete();
    for (int bin = 1; bin < 63; bin++) begin
      counts.push_back(15);
      value_bins.push_back(bin);
    end
    for (int b = 0; b < RATE_BLOCKS; b++) begin
      blocks.push_back(ece_tb_maker::make_run_block(random, counts, value_bins, 0, 8'h7F,
                                                    $sformatf("dense8 block %0d", b)));
    end
    sustain("dense8", blocks);

    // Runs of 64 escapes of 9 bits, one step of 1-bit codes apart
    blocks.delete();
    for (int b = 0; b < RATE_BLOCKS; b++) begin
      blocks.push_back(ece_tb_maker::make_escape_runs(random, ESCAPE_RUN_STEPS, ESCAPE_GAP_STEPS,
                                                      ESCAPE_RUNS, 0, 8'h7F,
                                                      $sformatf("escape runs block %0d", b)));
    end
    sustain("escapes", blocks);

    // Incompressible blocks, stored raw
    blocks.delete();
    for (int b = 0; b < RATE_BLOCKS; b++) begin
      blocks.push_back(ece_tb_maker::make_block(random, KIND_RANDOM, 8'h7F, $sformatf("raw block %0d", b)));
    end
    sustain("raw", blocks, 0);

    // Raw blocks fall outside the rate condition, so the run of raw and typical
    // blocks in turn is measured but neither judged nor taken into the worst figures.
    load_case("typical", fab, mem, maximum);
    set_tmax(maximum);
    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    for (int b = 0; b < RATE_BLOCKS / 2; b++) begin
      block = ece_tb_maker::make_block(random, KIND_RANDOM, maximum,
                                       $sformatf("alternating raw block %0d", b));
      if (ece_tb_coder::encode(block, maximum).size() < BLOCK_BEATS) begin
        fail($sformatf("%s is coded by the bench coder", block.name));
      end
      send_write(block);
      block = copy_block(fab[b], {fab[b].name, " alternating"});
      block.mode = EXPECT_EXACT;
      block.stream = mem[b];
      send_beats(fab_wr_source, block);
    end
    wait_drain(200 * RATE_BLOCKS + 2000, "alternating");
    measure_rate("alternating", wr_from, RATE_BLOCKS, rd_from, RATE_BLOCKS, 0);

    // Zero heads and tails of the DR-2 vectors
    load_case("dr2_zero_runs", fab, mem, maximum);
    set_tmax(maximum);
    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    send_case_write(fab, mem, " zeros");
    wait_drain(40000, "zeros");
    measure_rate("zeros", wr_from, fab.size(), rd_from, fab.size());

    // Typical blocks, which also give the load window of the power figure
    load_case("typical", fab, mem, maximum);
    set_tmax(maximum);
    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    for (int pass = 0; pass < 4; pass++) begin
      send_case_write(fab, mem, $sformatf(" pass %0d", pass));
    end
    for (int pass = 0; pass < 2; pass++) begin
      send_case_read(fab, mem, $sformatf(" pass %0d", pass));
    end
    wait_drain(40000, "typical");
    measure_rate("typical", wr_from, 4 * fab.size(), rd_from, 6 * fab.size());
    if (fab_rd_sink.first_cycles.size() > rd_from) begin
      load_start = cycle_ns(fab_rd_sink.first_cycles[rd_from]);
    end else begin
      load_start = 0.0;
    end
    load_end = cycle_ns(mc_wr_sink.last_cycle);
    $display("FIGURE wr_block_cycles %0.2f", worst_wr_cycles);
    $display("FIGURE rd_block_cycles %0.2f", worst_rd_cycles);

    // Idle window for the power figure
    wait_clk(200);
    idle_start = $realtime;
    expect_asleep = 1;
    wait_clk(2500);
    expect_asleep = 0;
    idle_end = $realtime;
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    check_counters("workload");
    check_status(STATUS_READY, "workload STATUS");
  endtask

  // ==========================================================================
  // Run: formats (raw, escape, tensor maximum and code edge blocks)
  // ==========================================================================

  task automatic run_case(input string name, input int passes);
    ece_tb_block fab[$];
    ece_tb_block mem[$];
    bit [7:0]    maximum;
    load_case(name, fab, mem, maximum);
    if (fab.size() == 0) begin
      return;
    end
    wait_write_idle(20000, name);
    set_tmax(maximum);
    for (int pass = 0; pass < passes; pass++) begin
      send_case_write(fab, mem, $sformatf(" pass %0d", pass));
      send_case_read(fab, mem, $sformatf(" pass %0d", pass));
    end
    wait_drain(20000 * passes, name);
  endtask

  task automatic run_formats();
    int          counts[$];
    int          value_bins[$];
    int          escape_heads[$];
    ece_tb_block fab;
    real         wr_cycles;
    real         rd_cycles;
    int          wr_from;
    int          rd_from;

    escape_heads = '{1023, 1023, 255, 255};
    power_on(100, 16);
    configure(2'b11, 8'h7F);
    loopback = 1;
    run_case("raw_blocks", 1);
    run_case("escape_run", 1);
    run_case("tmax_edges_0", 1);
    run_case("tmax_edges_61", 1);
    run_case("tmax_edges_62", 1);
    run_case("tmax_edges_255", 1);
    run_case("dr1_edges", 1);

    // Code length edges made by the bench
    set_tmax(8'h7F);
    for (int edge_case = 0; edge_case < 8; edge_case++) begin
      counts.delete();
      value_bins.delete();
      case (edge_case)
        0: begin counts = '{2048}; value_bins = '{0}; end
        1: begin counts = '{1024, 1024}; value_bins = '{0, 1}; end
        2: begin counts = '{512, 512, 512, 512}; value_bins = '{0, 1, 2, 62}; end
        3: begin counts = '{2041, 7}; value_bins = '{0, 5}; end
        4: begin counts = '{2040, 8}; value_bins = '{1, 9}; end
        5: begin counts = '{1024, 1017, 7}; value_bins = '{62, 3, 63}; end
        6: begin counts = '{1023, 1017, 8}; value_bins = '{0, 1, 2}; end
        default: begin counts = '{1016, 1024, 1, 1, 1, 1, 1, 1, 1, 1}; value_bins = '{4, 7, 10, 11, 12, 13, 14, 15, 63, 61}; end
      endcase
      fab = ece_tb_maker::make_counted_block(random, counts, value_bins, 8'h7F, $sformatf("edge block %0d", edge_case));
      send_write(fab);
      send_read(fab, 8'h7F);
    end

    // Code length 8 in all bins but one
    for (int frequent = 0; frequent < 2; frequent++) begin
      counts.delete();
      value_bins.delete();
      for (int bin = 0; bin < 64; bin++) begin
        if (bin != frequent && !(frequent == 1 && bin == 63)) begin
          counts.push_back(8);
          value_bins.push_back(bin);
        end
      end
      counts.push_back(BLOCK_VALUES - 8 * counts.size());
      value_bins.push_back(frequent);
      fab = ece_tb_maker::make_counted_block(random, counts, value_bins, 8'h7F,
                                             $sformatf("length 8 block around bin %0d", frequent));
      send_write(fab);
      send_read(fab, 8'h7F);
    end
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      fab = ece_tb_maker::make_block(random, kind, 8'h7F, $sformatf("kind %0d block", kind));
      send_write(fab);
      send_read(fab, 8'h7F);
    end

    // Escape heads of 10 bits for 64 steps and of 12 bits for 16 steps
    foreach (escape_heads[i]) begin
      fab = ece_tb_maker::make_escape_head(random, escape_heads[i], 8'h7F,
                                           $sformatf("head of %0d escapes", escape_heads[i]));
      send_write(fab);
      send_read(fab, 8'h7F);
    end
    wait_drain(20000, "formats edges");

    // Raw blocks back to back in both directions, which take 128 cycles each
    // and carry both raw counters past 32
    loopback = 0;
    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    for (int b = 0; b < RAW_RUN_BLOCKS; b++) begin
      fab = ece_tb_maker::make_block(random, KIND_RANDOM, 8'h7F, $sformatf("raw run block %0d", b));
      send_write(fab);
      send_read(fab, 8'h7F);
    end
    wait_drain(200 * RAW_RUN_BLOCKS, "raw run");
    wr_cycles = block_cycles(fab_wr_source.first_cycles, wr_from + 2, wr_from + RAW_RUN_BLOCKS - 1);
    rd_cycles = block_cycles(fab_rd_sink.first_cycles, rd_from + 2, rd_from + RAW_RUN_BLOCKS - 1);
    $display("FIGURE raw_run_wr_block_cycles %0.2f", wr_cycles);
    $display("FIGURE raw_run_rd_block_cycles %0.2f", rd_cycles);
    if (wr_cycles > 128.0 || rd_cycles > 128.0) begin
      fail($sformatf("raw blocks back to back took %0.2f cycles a block to write and %0.2f to read",
                     wr_cycles, rd_cycles));
    end
    loopback = 1;
    check_counters("formats");
  endtask

  // ==========================================================================
  // Run: zero_runs (DR-2)
  // ==========================================================================

  task automatic run_zero_runs();
    ece_tb_block fab[$];
    ece_tb_block mem[$];
    ece_tb_block block;
    bit [7:0]    maximum;
    int          wr_from;
    int          rd_from;
    int          count;

    power_on(100, 16);
    load_case("dr2_zero_runs", fab, mem, maximum);
    configure(2'b11, maximum);
    loopback = 1;
    wr_from = fab_wr_source.first_cycles.size();
    rd_from = fab_rd_sink.first_cycles.size();
    count = 2 * fab.size();
    for (int pass = 0; pass < 2; pass++) begin
      send_case_write(fab, mem, $sformatf(" pass %0d", pass));
      send_case_read(fab, mem, $sformatf(" pass %0d", pass));
    end
    wait_drain(40000, "zero runs");
    $display("FIGURE zero_runs_wr_block_cycles %0.2f",
             block_cycles(fab_wr_source.first_cycles, wr_from + 2, wr_from + count - 1));
    $display("FIGURE zero_runs_rd_block_cycles %0.2f",
             block_cycles(fab_rd_sink.first_cycles, rd_from + 2, rd_from + count - 1));

    // Zero heads and tails made by the bench
    for (int b = 0; b < 12; b++) begin
      block = ece_tb_maker::make_block(random, KIND_ZERO_RUN, maximum, $sformatf("zero run block %0d", b));
      send_write(block);
    end
    wait_drain(20000, "zero run blocks");
    check_counters("zero runs");
  endtask

  // ==========================================================================
  // Run: gaps (DR-4)
  // ==========================================================================

  task automatic shuffle_ready(input ece_tb_sink sink);
    case (random.below(4))
      0: sink.set_mode(READY_ALWAYS);
      1: sink.set_mode(READY_RANDOM, random.between(32, 240));
      2: sink.set_mode(READY_BURST, 128, random.between(1, 600), random.between(1, 64));
      default: sink.set_mode(READY_BURST, 128, random.between(1, 20), random.between(1, 20));
    endcase
  endtask

  task automatic run_gaps();
    ece_tb_block block;
    bit [7:0]    maximum;
    int          kind;

    power_on(100, 16);
    maximum = 8'(random.between(90, 160));
    configure(2'b11, maximum);
    loopback = 1;
    fab_wr_source.block_gap_max = 600;
    fab_wr_source.beat_gap_chance = 12;
    fab_wr_source.beat_gap_max = 4;
    fab_wr_source.long_gap_chance = 2;
    fab_wr_source.long_gap_max = 600;
    mc_rd_source.block_gap_max = 600;
    mc_rd_source.beat_gap_chance = 12;
    mc_rd_source.beat_gap_max = 4;
    mc_rd_source.long_gap_chance = 2;
    mc_rd_source.long_gap_max = 600;
    for (int b = 0; b < 20; b++) begin
      kind = random.below(KIND_COUNT);
      block = ece_tb_maker::make_block(random, kind, maximum, $sformatf("gap block %0d kind %0d", b, kind));
      send_write(block);
      if (b % 3 == 0) begin
        block = ece_tb_maker::make_block(random, random.below(KIND_COUNT), maximum, $sformatf("gap read block %0d", b));
        send_read(block, maximum);
      end
    end
    while (!drained()) begin
      shuffle_ready(mc_wr_sink);
      shuffle_ready(fab_rd_sink);
      wait_clk(random.between(50, 900));
      if (cycle > 200000) begin
        break;
      end
    end
    mc_wr_sink.set_mode(READY_ALWAYS);
    fab_rd_sink.set_mode(READY_ALWAYS);
    wait_drain(20000, "gaps");
    check_counters("gaps");
  endtask

  // ==========================================================================
  // Run: tables (DR-9 and DR-10)
  // ==========================================================================

  task automatic run_tables();
    ece_tb_block fab[$];
    ece_tb_block mem[$];
    bit [7:0]    maximum;
    int          taken_before;

    power_on(100, 16);
    load_case("dr9_bin0", fab, mem, maximum);
    configure(2'b11, maximum);
    loopback = 1;
    for (int pass = 0; pass < 2; pass++) begin
      send_case_write(fab, mem, $sformatf(" pass %0d", pass));
      send_case_read(fab, mem, $sformatf(" pass %0d", pass));
    end
    wait_drain(40000, "dr9_bin0");

    // Short mc_wr stalls that hold an encode while the next tables wait for its half
    mc_wr_sink.set_mode(READY_BURST, 128, 3, 120);
    send_case_write(fab, mem, " with mc_wr stalls");
    wait_drain(40000, "dr9_bin0 with mc_wr stalls");

    // mc_wr held low while the next blocks fill every write slot
    mc_wr_sink.set_mode(READY_HOLD);
    send_case_write(fab, mem, " behind a held mc_wr");
    wait_clk(700);
    mc_wr_sink.set_mode(READY_ALWAYS);
    wait_drain(40000, "dr9_bin0 behind a held mc_wr");

    load_case("short_coded", fab, mem, maximum);
    set_tmax(maximum);
    send_case_write(fab, mem, " pass 0");
    send_case_read(fab, mem, " pass 0");
    send_case_read(fab, mem, " pass 1");
    wait_drain(40000, "short_coded");

    // Short blocks arriving while fab_rd is stalled
    loopback = 0;
    fab_rd_sink.set_mode(READY_HOLD);
    send_case_read(fab, mem, " stalled");
    taken_before = rd_first_beats;
    wait_clk(3000);
    note($sformatf("mc_rd took %0d blocks while fab_rd was stalled", rd_first_beats - taken_before));
    fab_rd_sink.set_mode(READY_RANDOM, 96);
    wait_drain(40000, "short_coded stalled");
    fab_rd_sink.set_mode(READY_ALWAYS);
    check_counters("tables");
  endtask

  // ==========================================================================
  // Run: framing (DR-13)
  // ==========================================================================

  function automatic ece_tb_block beats_of(ece_tb_block source, int count, string name);
    ece_tb_block item;
    item = new(name);
    for (int i = 0; i < count; i++) begin
      if (i < source.size()) begin
        item.add(source.beat[i], 1'b0);
      end else begin
        item.add({random.next(), random.next(), random.next(), random.next(),
                  random.next(), random.next(), random.next(), random.next()}, 1'b0);
      end
    end
    item.last[count - 1] = 1'b1;
    return item;
  endfunction

  // Header beat with the same length for every lane and a word total that need not agree
  function automatic ece_tb_block with_header(ece_tb_block item, int lane_length, int total, string name);
    bit [191:0] lengths_field;
    bit [255:0] header;
    for (int l = 0; l < 16; l++) begin
      lengths_field[12 * l +: 12] = 12'(lane_length);
    end
    header = '0;
    header[255:224] = {10'h0, 3'(total % 8), 11'(total), 8'h7F};
    for (int k = 0; k < 6; k++) begin
      header[32 * (6 - k) +: 32] = lengths_field[32 * k +: 32];
    end
    item.name = name;
    item.beat[item.size() - 1] = header;
    return item;
  endfunction

  task automatic framing_write(input ece_tb_block item, input string label);
    ece_tb_block good;
    clear_status();
    item.mode = EXPECT_NONE;
    fab_wr_source.queue.push_back(item);
    good = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, {label, " then good"});
    send_write(good);
    wait_drain(20000, label);
    check_status(STATUS_READY | STATUS_WR_FRAME, {label, " STATUS"});
  endtask

  task automatic framing_read(input ece_tb_block item, input ece_tb_block output_block, input int mode,
                              input bit frame_error, input string label);
    ece_tb_block good;
    clear_status();
    item.mode = mode;
    item.origin = output_block;
    mc_rd_source.queue.push_back(item);
    good = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, {label, " then good"});
    send_read(good, 8'h7F);
    wait_drain(20000, label);
    check_status(STATUS_READY | (frame_error ? STATUS_RD_FRAME : 32'h0), {label, " STATUS"});
  endtask

  task automatic run_framing();
    ece_tb_block fab;
    ece_tb_block coded;
    ece_tb_block other;
    ece_tb_block item;
    ece_tb_block cut;
    int          short_counts[$];
    int          header_lengths[$];
    int          header_totals[$];

    short_counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20};
    header_lengths = '{0, 40, 4095, 2048};
    header_totals = '{0, 32, 2047, 1024};
    power_on(100, 16);
    configure(2'b11, 8'h7F);
    loopback = 1;
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "first good block");
    send_write(fab);
    wait_drain(20000, "first good block");
    check_status(STATUS_READY, "STATUS after good blocks");

    // Write blocks of the wrong length
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "short write");
    framing_write(beats_of(fab, 100, "write block with TLAST on beat 100"), "fab_wr early TLAST");
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "long write");
    framing_write(beats_of(fab, 148, "write block with TLAST on beat 148"), "fab_wr no TLAST at 128");
    framing_write(beats_of(fab, 129, "write block with TLAST on beat 129"), "fab_wr TLAST on 129");
    framing_write(beats_of(fab, 1, "write block of one beat"), "fab_wr one beat");

    // Read blocks of the wrong length
    loopback = 0;
    fab = ece_tb_maker::make_block(random, KIND_RANDOM, 8'h7F, "long read");
    item = beats_of(fab, 150, "read block of 150 beats");
    cut = beats_of(fab, 128, "first 128 beats");
    framing_read(item, cut, EXPECT_EXACT, 1, "mc_rd 150 beats");
    framing_read(beats_of(fab, 129, "read block of 129 beats"), beats_of(fab, 128, "first 128 beats"), EXPECT_EXACT, 1,
                 "mc_rd 129 beats");

    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "short read");
    coded = ece_tb_coder::encode(fab, 8'h7F);
    framing_read(beats_of(coded, 60, "read block of 60 beats"), null, EXPECT_NONE, 1, "mc_rd 60 beats");
    framing_read(beats_of(coded, 71, "read block of 71 beats"), null, EXPECT_NONE, 1, "mc_rd 71 beats");

    // Blocks that end while the decode tables of their first beat are being built
    foreach (short_counts[i]) begin
      framing_read(beats_of(coded, short_counts[i], $sformatf("read block of %0d beats", short_counts[i])), null,
                   EXPECT_NONE, 1, $sformatf("mc_rd %0d beats", short_counts[i]));
    end
    for (int count = 21; count < MIN_CODED_BEATS; count++) begin
      item = beats_of(coded, count, $sformatf("read block of %0d beats", count));
      item.mode = EXPECT_NONE;
      mc_rd_source.queue.push_back(item);
    end
    framing_read(beats_of(coded, 75, "read block of 75 beats"), null, EXPECT_NONE, 1, "mc_rd 21 to 75 beats");

    other = ece_tb_coder::encode(ece_tb_maker::make_block(random, KIND_NARROW, 8'h7F, "merged second"), 8'h7F);
    item = new("two blocks merged by a lost TLAST");
    foreach (coded.beat[i]) begin
      item.add(coded.beat[i], 1'b0);
    end
    foreach (other.beat[i]) begin
      item.add(other.beat[i], other.last[i]);
    end
    cut = new("first 128 merged beats");
    for (int i = 0; i < BLOCK_BEATS; i++) begin
      cut.add(item.beat[i], i == BLOCK_BEATS - 1);
    end
    framing_read(item, cut, EXPECT_EXACT, 1, "mc_rd merged blocks");

    // Short and corrupt blocks with stale rows in both read slots past their end
    for (int b = 0; b < 2; b++) begin
      fab = ece_tb_maker::make_block(random, KIND_RANDOM, 8'h7F, $sformatf("stale raw block %0d", b));
      framing_read(beats_of(fab, 128, "128 random beats"), beats_of(fab, 128, "128 beats"), EXPECT_EXACT, 0,
                   "mc_rd random raw block");
    end
    framing_read(beats_of(coded, 72, "coded block cut to 72 beats"), null, EXPECT_NONE, 1, "mc_rd 72 beats");
    framing_read(beats_of(coded, 75, "coded block cut to 75 beats"), null, EXPECT_NONE, 1, "mc_rd 75 beats");
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "corrupt source");
    framing_read(beats_of(coded, MIN_CODED_BEATS, "coded block cut to 76 beats"), null, EXPECT_ANY, 0,
                 "mc_rd 76 beats");
    framing_read(beats_of(fab, 127, "127 fabric beats"), null, EXPECT_ANY, 0, "mc_rd 127 fabric beats");
    foreach (header_lengths[i]) begin
      item = with_header(beats_of(coded, 100, "coded block cut to 100 beats"), header_lengths[i], header_totals[i],
                         $sformatf("100 beats with lane lengths %0d", header_lengths[i]));
      framing_read(item, null, EXPECT_ANY, 0, $sformatf("mc_rd header with lane lengths %0d", header_lengths[i]));
    end
    item = beats_of(fab, 128, "128 beats as raw");
    framing_read(item, beats_of(fab, 128, "128 beats"), EXPECT_EXACT, 0, "mc_rd 128 beats");
    clear_status();
    check_status(STATUS_READY, "STATUS after clearing");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    bit [31:0]   data;
    bit [31:0]   reads[$];
    ece_tb_block block;
    ece_tb_block held_block;
    int          kind;
    int          coded_so_far;
    int          raw_so_far;
    bit          found;
    bit [7:0]    unmapped [10];
    ece_tb_block fab;
    int          coded;
    int          raw;

    power_on(100, 16);

    // Reset values, read as the first accesses
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset value");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(ADDR_TMAX, TMAX_RESET, 32'hFFFF_FFFF, "TMAX reset value");
    reg_expect(ADDR_STATUS, 32'h0, ~STATUS_READY, "STATUS reset value");
    reg_expect(ADDR_WR_COUNT, 32'h0, 32'hFFFF_FFFF, "WR_COUNT reset value");
    reg_expect(ADDR_RD_COUNT, 32'h0, 32'hFFFF_FFFF, "RD_COUNT reset value");
    reg_expect(ADDR_RD_WORDS, 32'h0, 32'hFFFF_FFFF, "RD_WORDS reset value");
    check_status(STATUS_READY, "STATUS after power-on");

    // Read and write
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL written with ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL written with 0xFFFFFFFE");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written with zero");
    reg_write(ADDR_TMAX, 32'hFFFF_FF5A);
    reg_expect(ADDR_TMAX, 32'h5A, 32'hFFFF_FFFF, "TMAX written with 0xFFFFFF5A");
    reg_write(ADDR_TMAX, 32'h0000_00A5);
    reg_expect(ADDR_TMAX, 32'hA5, 32'hFFFF_FFFF, "TMAX written with 0xA5");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDR_WR_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_RD_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_RD_WORDS, 32'hFFFF_FFFF);
    reg_expect(ADDR_WR_COUNT, 32'h0, 32'hFFFF_FFFF, "WR_COUNT after a write");
    reg_expect(ADDR_RD_COUNT, 32'h0, 32'hFFFF_FFFF, "RD_COUNT after a write");
    reg_expect(ADDR_RD_WORDS, 32'h0, 32'hFFFF_FFFF, "RD_WORDS after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after writing ones");

    // Byte address bits 1 and 0 are ignored
    reg_expect(8'h01, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x01");
    reg_expect(8'h03, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x03");
    reg_write(8'h06, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL written at 0x06");
    reg_write(8'h0B, 32'h3C);
    reg_expect(8'h09, 32'h3C, 32'hFFFF_FFFF, "TMAX written at 0x0B");

    // Unmapped addresses
    unmapped = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h44, 8'h80, 8'h84, 8'h88, 8'hFC, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%02h", unmapped[i]));
    end
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    reg_expect(ADDR_TMAX, 32'h3C, 32'hFFFF_FFFF, "TMAX after unmapped writes");
    reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after unmapped writes");

    // Handshake forms: request held after reg_ack, then back to back
    reg_access(1'b0, ADDR_ID, 32'h0, data, 1, 0, 3);
    if (data !== ID_VALUE) begin
      fail("ID read with a held request");
    end
    reg_access(1'b1, ADDR_TMAX, 32'h7F, data, 1, 1);
    reg_access(1'b0, ADDR_TMAX, 32'h0, data, 1, 1);
    if (data !== 32'h7F) begin
      fail($sformatf("TMAX read back to back gave 0x%08h", data));
    end
    reg_write(ADDR_CTRL, 32'h0);

    // Disabled directions take no first beat
    settle();
    wr_closed = 1;
    rd_closed = 1;
    set_candidates(8'h7F);
    loopback = 0;
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "block held by WR_EN");
    send_write(block);
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "block held by RD_EN");
    send_read(block, 8'h7F);
    wait_clk(1500);
    wr_closed = 0;
    reg_write(ADDR_CTRL, 32'h1);
    wait_write_idle(2000, "write enable");
    wait_clk(1000);
    if (mc_rd_source.current == null || mc_rd_source.index != 0) begin
      fail("mc_rd took a block with only WR_EN set");
    end
    rd_closed = 0;
    reg_write(ADDR_CTRL, 32'h2);
    settle();
    wr_closed = 1;
    wait_drain(4000, "read enable");
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "block held by WR_EN again");
    send_write(block);
    wait_clk(1500);
    wr_closed = 0;
    reg_write(ADDR_CTRL, 32'h3);
    wait_drain(4000, "both enabled");

    // Enable cleared during a block
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "write block across WR_EN clear");
    fab_wr_source.hold_at = 64;
    send_write(block);
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "write block after WR_EN clear");
    send_write(block);
    while (!(fab_wr_source.current != null && fab_wr_source.index == 64)) begin
      @(negedge clk);
    end
    reg_write(ADDR_CTRL, 32'h2);
    settle();
    wr_closed = 1;
    fab_wr_source.hold_at = -1;
    wait_clk(400);
    if (fab_wr_source.queue.size() != 0 || fab_wr_source.index != 0) begin
      fail("the write block in progress did not complete after WR_EN was cleared");
    end
    wait_clk(1100);
    wr_closed = 0;
    reg_write(ADDR_CTRL, 32'h3);
    wait_drain(4000, "write enable cleared in a block");

    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "read block across RD_EN clear");
    mc_rd_source.hold_at = 40;
    send_read(block, 8'h7F);
    block = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "read block after RD_EN clear");
    send_read(block, 8'h7F);
    while (!(mc_rd_source.current != null && mc_rd_source.index == 40)) begin
      @(negedge clk);
    end
    reg_write(ADDR_CTRL, 32'h1);
    settle();
    rd_closed = 1;
    mc_rd_source.hold_at = -1;
    wait_clk(400);
    if (mc_rd_source.queue.size() != 0 || mc_rd_source.index != 0) begin
      fail("the read block in progress did not complete after RD_EN was cleared");
    end
    wait_clk(1100);
    rd_closed = 0;
    reg_write(ADDR_CTRL, 32'h3);
    wait_drain(4000, "read enable cleared in a block");

    // TMAX written during a block applies from the next block
    loopback = 1;
    wr_headers.delete();
    held_block = ece_tb_maker::make_block(random, KIND_NARROW, 8'h7F, "block across a TMAX write");
    fab_wr_source.hold_at = 64;
    send_write(held_block);
    block = ece_tb_maker::make_block(random, KIND_NARROW, 8'h7D, "block after a TMAX write");
    send_write(block);
    while (!(fab_wr_source.current != null && fab_wr_source.index == 64)) begin
      @(negedge clk);
    end
    reg_write(ADDR_TMAX, 32'h7D);
    settle();
    set_candidates(8'h7D);
    fab_wr_source.hold_at = -1;
    wait_drain(4000, "TMAX during a block");
    if (wr_headers.size() != 2 || wr_headers[0] != 8'h7F || wr_headers[1] != 8'h7D) begin
      fail($sformatf("header maxima around a TMAX write are %p, expected 127 then 125", wr_headers));
    end

    // Two writes within one round trip: the last one wins
    set_candidates(8'h7D, 8'h70, 8'h78);
    reg_access(1'b1, ADDR_TMAX, 32'h70, data, 1, 0);
    reg_access(1'b1, ADDR_TMAX, 32'h78, data, 1, 1);
    settle();
    set_candidates(8'h78);
    wr_headers.delete();
    block = ece_tb_maker::make_block(random, KIND_NARROW, 8'h78, "block after two TMAX writes");
    send_write(block);
    wait_drain(4000, "two TMAX writes");
    if (wr_headers.size() != 1 || wr_headers[0] != 8'h78) begin
      fail($sformatf("header maximum after two TMAX writes is %p, expected 120", wr_headers));
    end
    set_tmax(8'h7F);

    // Counters while they change: every read is one whole copy
    check_counters("counters before traffic");
    coded_so_far = wr_coded_count;
    raw_so_far = wr_raw_count;
    wr_headers.delete();
    for (int b = 0; b < 12; b++) begin
      kind = (b % 3 == 2) ? KIND_RANDOM : KIND_TYPICAL;
      block = ece_tb_maker::make_block(random, kind, 8'h7F, $sformatf("counted block %0d", b));
      send_write(block);
    end
    reads.delete();
    while (!drained()) begin
      reg_read(ADDR_WR_COUNT, data);
      reads.push_back(data);
    end
    foreach (reads[i]) begin
      found = (reads[i] == {raw_so_far[15:0], coded_so_far[15:0]});
      coded = coded_so_far;
      raw = raw_so_far;
      for (int k = 0; k < wr_headers.size(); k++) begin
        if (wr_headers[k] < 0) begin
          raw++;
        end else begin
          coded++;
        end
        if (reads[i] == {raw[15:0], coded[15:0]}) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("WR_COUNT read 0x%08h during traffic, which no prefix of the blocks sent gives", reads[i]));
      end
    end
    check_counters("counters after traffic");

    // Sticky status bits
    clear_status();
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, "short write for STATUS");
    block = beats_of(fab, 90, "write block of 90 beats");
    block.mode = EXPECT_NONE;
    fab_wr_source.queue.push_back(block);
    block = beats_of(ece_tb_coder::encode(fab, 8'h7F), 50, "read block of 50 beats");
    block.mode = EXPECT_NONE;
    mc_rd_source.queue.push_back(block);
    wait_drain(4000, "status errors");
    check_status(STATUS_READY | STATUS_WR_FRAME | STATUS_RD_FRAME, "STATUS with both errors");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_WR_FRAME | STATUS_RD_FRAME, 32'hFFFF_FFFF,
               "STATUS after writing zero");
    reg_write(ADDR_STATUS, STATUS_WR_FRAME);
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_RD_FRAME, 32'hFFFF_FFFF, "STATUS after clearing WR_FRAME");
    reg_write(ADDR_STATUS, STATUS_READY | STATUS_SPARE | STATUS_RD_FRAME);
    reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after clearing RD_FRAME");
  endtask

  // ==========================================================================
  // Run: reset_core (rst_n alone, DR-5)
  // ==========================================================================

  task automatic feed_traffic(input int write_blocks, input int read_blocks, input bit [7:0] maximum,
                              input int kind);
    ece_tb_block block;
    while (fab_wr_source.queue.size() < write_blocks) begin
      block = ece_tb_maker::make_block(random, kind, maximum, $sformatf("fed write block at %0d", cycle));
      send_write(block);
    end
    while (mc_rd_source.queue.size() < read_blocks) begin
      block = ece_tb_maker::make_block(random, kind, maximum, $sformatf("fed read block at %0d", cycle));
      send_read(block, maximum);
    end
  endtask

  task automatic wait_mid_blocks(input int limit, input bit [7:0] maximum, input string label);
    int waited;
    waited = 0;
    while (waited < limit && !(fab_wr_source.index >= 20 && fab_wr_source.current != null &&
                               mc_rd_source.index >= 20 && mc_rd_source.current != null)) begin
      feed_traffic(2, 2, maximum, KIND_TYPICAL);
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: both inputs were never in mid-block together", label));
    end
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    int        started;
    int        waited;

    power_on(100, 16);
    configure(2'b11, 8'd133);
    loopback = 1;

    // Both inputs in mid-block
    feed_traffic(3, 2, 8'd133, KIND_TYPICAL);
    wait_clk(600);
    wait_mid_blocks(8000, 8'd133, "first core reset");
    pulse_core_reset(CORE_RESET_MIN);
    reg_access(1'b0, ADDR_STATUS, 32'h0, data, 1, 0);
    wait_ready("after the first core reset");
    wait_drain(20000, "after the first core reset");
    check_counters("after the first core reset");

    // Both outputs in mid-block
    feed_traffic(4, 4, 8'd133, KIND_TYPICAL);
    waited = 0;
    while (waited < 4000 && !(mc_wr_sink.partial() && fab_rd_sink.partial())) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail("both outputs were never in mid-block together");
    end
    pulse_core_reset(CORE_RESET_MIN);
    wait_ready("after the second core reset");
    wait_drain(20000, "after the second core reset");
    check_counters("after the second core reset");

    // A neighbour that keeps sending its partial block is realigned at TLAST
    clear_status();
    feed_traffic(3, 0, 8'd133, KIND_TYPICAL);
    waited = 0;
    while (waited < 4000 && !(fab_wr_source.current != null && fab_wr_source.index >= 30)) begin
      @(negedge clk);
      waited++;
    end
    keep_write_partial = 1;
    pulse_core_reset(CORE_RESET_MIN);
    keep_write_partial = 0;
    wait_drain(20000, "partial block after a core reset");
    check_status(STATUS_READY | STATUS_WR_FRAME, "STATUS after a partial block");
    clear_status();

    // Reset with both clocks stopped
    wait_clk(800);
    pulse_core_reset(CORE_RESET_MIN);
    @(negedge clk);
    started = wr_first_beats;
    feed_traffic(2, 2, 8'd133, KIND_NARROW);
    wait_ready("after an idle core reset");
    wait_drain(20000, "after an idle core reset");
    if (wr_first_beats - started != 2) begin
      fail("the write path did not take its blocks after an idle core reset");
    end
    check_counters("after an idle core reset");
    reg_expect(ADDR_TMAX, 32'd133, 32'hFFFF_FFFF, "TMAX after core resets");
    reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after core resets");
  endtask

  // ==========================================================================
  // Run: reset_reg (reg_rst_n alone)
  // ==========================================================================

  task automatic run_reset_reg();
    bit [31:0]   data;
    ece_tb_block fab;
    ece_tb_block block;
    int          started;
    int          total_coded;
    int          total_raw;

    power_on(100, 16);
    configure(2'b11, 8'h40);
    loopback = 1;

    // Sticky errors that the reset must clear
    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h40, "short write before register reset");
    block = beats_of(fab, 70, "write block of 70 beats");
    block.mode = EXPECT_NONE;
    fab_wr_source.queue.push_back(block);
    block = beats_of(fab, 20, "read block of 20 beats");
    block.mode = EXPECT_NONE;
    mc_rd_source.queue.push_back(block);
    wait_drain(4000, "errors before register reset");
    check_status(STATUS_READY | STATUS_WR_FRAME | STATUS_RD_FRAME, "STATUS before register reset");
    counts_known = 1;

    // Traffic, with a write request held across the reset
    feed_traffic(6, 3, 8'h40, KIND_TYPICAL);
    wait_clk(500);
    fork
      pulse_reg_reset(REG_RESET_MIN);
      begin
        wait_reg(4);
        reg_access(1'b1, ADDR_TMAX, 32'h22, data, REG_RESET_MIN + 8, 1);
      end
    join
    reg_expect(ADDR_TMAX, 32'h22, 32'hFFFF_FFFF, "TMAX written across the register reset");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after register reset");
    settle();
    wr_closed = 1;
    rd_closed = 1;
    reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after register reset");
    wait_clk(1500);

    // The core kept its counters
    total_coded = wr_coded_count;
    total_raw = wr_raw_count;
    reg_expect(ADDR_WR_COUNT, {total_raw[15:0], total_coded[15:0]}, 32'hFFFF_FFFF,
               "WR_COUNT after register reset");

    // Enabled again, the next blocks take the new maximum
    set_candidates(8'h22);
    wr_closed = 0;
    rd_closed = 0;
    reg_write(ADDR_CTRL, 32'h3);
    wait_drain(30000, "after register reset");
    check_counters("after register reset");

    // Idle reset, with accesses in the first cycle after it
    wait_clk(300);
    pulse_reg_reset(REG_RESET_MIN);
    reg_access(1'b0, ADDR_ID, 32'h0, data, 6, 1);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after register reset gave 0x%08h", data));
    end
    pulse_reg_reset(REG_RESET_MIN);
    reg_access(1'b1, ADDR_CTRL, 32'h3, data, 6, 1);
    reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL written in the first cycle after register reset");
    reg_expect(ADDR_TMAX, TMAX_RESET, 32'hFFFF_FFFF, "TMAX after register reset");
    settle();
    set_candidates(8'h7F);
    started = wr_first_beats;
    feed_traffic(3, 2, 8'h7F, KIND_NARROW);
    wait_drain(20000, "after idle register reset");
    if (wr_first_beats - started != 3) begin
      fail("the write path did not take its blocks after an idle register reset");
    end
    check_counters("after idle register reset");
  endtask

  // ==========================================================================
  // Run: reset_both (both resets, DR-3)
  // ==========================================================================

  task automatic both_reset(input int core_delay, input int reg_delay);
    fork
      begin
        wait_clk(core_delay);
        pulse_core_reset(CORE_RESET_MIN);
      end
      begin
        #(reg_delay * period_ns);
        pulse_reg_reset(REG_RESET_MIN);
      end
    join
  endtask

  // The core sends no status while rst_n is low, so the register side
  // reads STATUS as zero after a register reset until rst_n ends
  task automatic reg_reset_inside_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(CORE_RESET_MIN + 40);
    pulse_reg_reset(REG_RESET_MIN);
    wr_closed = 1;
    rd_closed = 1;
    wait_reg(RESET_ACT_EDGES + RELEASE_EDGES);
    for (int i = 0; i < 3; i++) begin
      reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a register reset inside a core reset");
      wait_reg(20);
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after a register reset inside a core reset");
  endtask

  // With the register side in reset no configuration transfer can complete,
  // so a core reset that ends there leaves both directions refusing blocks
  task automatic core_reset_inside_reg_reset();
    configure(2'b11, 8'h7F);
    wait_clk(200);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg(4);
    pulse_core_reset(CORE_RESET_MIN);
    wr_closed = 1;
    rd_closed = 1;
    feed_traffic(1, 1, 8'h7F, KIND_NARROW);
    wait_clk(600);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_reg(RESET_ACT_EDGES + RELEASE_EDGES);
    wait_clk(400);
    configure(2'b11, 8'h7F);
    wait_drain(20000, "after a core reset inside a register reset");
    check_counters("after a core reset inside a register reset");
  endtask

  task automatic run_reset_both();
    bit [31:0] data;
    int        started;
    int        order;

    // Power-on at the minimum lengths with no traffic
    expect_silence = 1;
    power_on(CORE_RESET_MIN, REG_RESET_MIN);
    for (int i = 0; i < 1500; i++) begin
      @(negedge clk);
      if ($isunknown({fab_wr_tready, mc_rd_tready, mc_wr_tvalid, fab_rd_tvalid, mc_wr_tlast, fab_rd_tlast, reg_ack})) begin
        fail($sformatf("a control output is unknown after power-on reset (tready %b %b, tvalid %b %b, tlast mc_wr %b fab_rd %b, reg_ack %b)",
                       fab_wr_tready, mc_rd_tready, mc_wr_tvalid, fab_rd_tvalid, mc_wr_tlast, fab_rd_tlast, reg_ack));
        break;
      end
    end
    if ($isunknown({mc_wr_tdata, fab_rd_tdata, reg_rdata, scan_out})) begin
      note("data outputs hold unknown bits after power-on reset with no traffic");
    end
    expect_silence = 0;
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after power-on");
    wait_ready("after power-on");

    // Three overlaps of the two resets, each in mid-traffic
    for (order = 0; order < 3; order++) begin
      configure(2'b11, 8'(8'h60 + order));
      loopback = 1;
      feed_traffic(4, 3, 8'(8'h60 + order), KIND_TYPICAL);
      wait_clk(500);
      wait_mid_blocks(8000, 8'(8'h60 + order), "both resets");
      case (order)
        0: both_reset(0, 0);
        1: both_reset(0, 10);
        default: both_reset(16, 0);
      endcase
      wr_closed = 1;
      rd_closed = 1;
      reg_access(1'b0, ADDR_TMAX, 32'h0, data, 6, 1);
      if (data !== TMAX_RESET) begin
        fail($sformatf("TMAX read in the first cycle after both resets gave 0x%08h", data));
      end
      reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after both resets");
      wait_ready("after both resets");
      wait_clk(1000);
      fab_wr_source.flush();
      mc_rd_source.flush();
      check_counters("after both resets");
    end

    // Traffic after the last pair of resets
    configure(2'b11, 8'h7F);
    set_candidates(8'h7F);
    started = wr_first_beats;
    feed_traffic(3, 3, 8'h7F, KIND_TYPICAL);
    wait_drain(20000, "after both resets");
    if (wr_first_beats - started != 3) begin
      fail("the write path did not take its blocks after both resets");
    end
    check_counters("after both resets and traffic");

    // Both resets with the clocks stopped
    wait_clk(800);
    both_reset(0, 3);
    reg_access(1'b1, ADDR_CTRL, 32'h3, data, 6, 1);
    settle();
    feed_traffic(2, 2, 8'h7F, KIND_NARROW);
    wait_drain(20000, "after idle resets");
    check_counters("after idle resets");
    reg_reset_inside_core_reset();
    core_reset_inside_reg_reset();
  endtask

  // ==========================================================================
  // Run: reset_offsets (a write at each offset of the crossing)
  // ==========================================================================

  task automatic run_reset_offsets();
    bit [31:0] data;
    bit [7:0]  previous;
    bit [7:0]  written;
    bit [7:0]  restored;
    int        started;

    power_on(100, 16);
    previous = 8'h5A;
    configure(2'b11, previous);
    loopback = 1;

    // Register reset
    for (int offset = 0; offset < 20; offset++) begin
      written = 8'(8'hA5 ^ offset);
      restored = 8'(8'h0F + offset);
      feed_traffic(3, 2, previous, KIND_MOSTLY_ZERO);
      set_candidates(previous, written);
      reg_write(ADDR_TMAX, {24'h0, written});
      wait_reg(offset);
      pulse_reg_reset(REG_RESET_MIN);
      reg_access(1'b0, ADDR_TMAX, 32'h0, data, 6, 1);
      if (data !== TMAX_RESET) begin
        fail($sformatf("offset %0d: TMAX read after register reset gave 0x%08h", offset, data));
      end
      reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("offset %0d: CTRL after register reset", offset));
      settle();
      wr_closed = 1;
      rd_closed = 1;
      wait_clk(300);
      reg_write(ADDR_TMAX, {24'h0, restored});
      set_candidates(restored);
      wr_closed = 0;
      rd_closed = 0;
      started = wr_first_beats;
      reg_write(ADDR_CTRL, 32'h3);
      feed_traffic(2, 1, restored, KIND_MOSTLY_ZERO);
      wait_drain(10000, $sformatf("offset %0d after register reset", offset));
      if (wr_first_beats - started < 2) begin
        fail($sformatf("offset %0d: blocks not taken after register reset", offset));
      end
      previous = restored;
    end

    // A first beat in each clk cycle around the transfer that carries the reset values
    for (int delay = 0; delay < 112; delay++) begin
      feed_traffic(2, 0, previous, KIND_MOSTLY_ZERO);
      fab_wr_source.hold_at = 0;
      while (!(fab_wr_source.current != null && fab_wr_source.index == 0)) begin
        @(negedge clk);
      end
      pulse_reg_reset(REG_RESET_MIN);
      wait_clk(delay);
      fab_wr_source.hold_at = -1;
      settle();
      wr_closed = 1;
      rd_closed = 1;
      wait_clk(40);
      restored = 8'(8'h20 + delay);
      reg_access(1'b1, ADDR_TMAX, {24'h0, restored}, data, 6, 0);
      set_candidates(restored);
      wr_closed = 0;
      rd_closed = 0;
      reg_write(ADDR_CTRL, 32'h3);
      settle();
      previous = restored;
    end
    wait_drain(20000, "first beats around the register reset");

    // Core reset
    counts_known = 1;
    for (int offset = 0; offset < 20; offset++) begin
      written = 8'(8'hC3 ^ (offset << 1));
      feed_traffic(3, 2, previous, KIND_MOSTLY_ZERO);
      set_candidates(previous, written);
      reg_write(ADDR_TMAX, {24'h0, written});
      wait_reg(offset);
      pulse_core_reset(CORE_RESET_MIN);
      settle();
      set_candidates(written);
      reg_expect(ADDR_TMAX, {24'h0, written}, 32'hFFFF_FFFF, $sformatf("offset %0d: TMAX after core reset", offset));
      reg_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, $sformatf("offset %0d: CTRL after core reset", offset));
      reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, $sformatf("offset %0d: STATUS after core reset", offset));
      started = wr_first_beats;
      feed_traffic(2, 1, written, KIND_MOSTLY_ZERO);
      wait_drain(10000, $sformatf("offset %0d after core reset", offset));
      if (wr_first_beats - started < 2) begin
        fail($sformatf("offset %0d: blocks not taken after core reset", offset));
      end
      check_counters($sformatf("offset %0d after core reset", offset));
      previous = written;
    end
  endtask

  // ==========================================================================
  // Runs: power_load and power_idle (activity windows)
  // ==========================================================================

  // The window starts at a fixed time, when the activity dump starts, and the
  // run ends with the window.
  task automatic activity_window(input string label);
    if ($realtime > window_from_ns) begin
      fail($sformatf("%s: the window at %0.1f ns starts before the run is ready (%0.1f ns)", label,
                     window_from_ns, $realtime));
    end
    #(window_from_ns - $realtime);
    window_fab_wr = 0;
    window_mc_rd = 0;
    window_mc_wr = 0;
    window_fab_rd = 0;
    window_open = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_clk(window_cycles);
    window_open = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE window_beats fab_wr %0d mc_rd %0d mc_wr %0d fab_rd %0d", window_fab_wr,
             window_mc_rd, window_mc_wr, window_fab_rd);
  endtask

  // Both directions stream typical blocks for the whole window
  task automatic run_power_load();
    ece_tb_block fab[$];
    ece_tb_block mem[$];
    bit [7:0]    maximum;
    int          passes;

    power_on(100, 16);
    load_case("typical", fab, mem, maximum);
    configure(2'b11, maximum);
    loopback = 1;

    // Enough write blocks to cover the window, two spare
    passes = (int'(window_from_ns / period_ns) + window_cycles) / (BLOCK_BEATS * fab.size()) + 2;
    for (int pass = 0; pass < passes; pass++) begin
      send_case_write(fab, mem, $sformatf(" pass %0d", pass));
    end
    send_case_read(fab, mem, " pass 0");
    activity_window("power_load");
    if (!fab_wr_source.busy() || !mc_rd_source.busy()) begin
      fail("power_load: an input ran out of blocks before the window ended");
    end
    if (window_fab_wr < window_cycles * 95 / 100 || window_fab_rd < window_cycles * 95 / 100) begin
      fail($sformatf("power_load: %0d fab_wr and %0d fab_rd beats in %0d cycles, not a beat a cycle",
                     window_fab_wr, window_fab_rd, window_cycles));
    end
  endtask

  // Both directions enabled with no traffic, so both root clock gates close
  task automatic run_power_idle();
    power_on(100, 16);
    configure(2'b11, 8'h7F);
    wait_ready("power_idle");
    expect_silence = 1;
    activity_window("power_idle");
    if (window_fab_wr + window_mc_rd + window_mc_wr + window_fab_rd != 0) begin
      fail("power_idle: beats moved in the idle window");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Blocks still in flight when an activity window ends are not checked
  task automatic report_verdict();
    if (ece_tb_coder::faults != 0) begin
      fail($sformatf("the bench coder found %0d faults in its own streams", ece_tb_coder::faults));
    end
    $display("BENCH run %s checked %0d mc_wr blocks and %0d fab_rd blocks", test_name, wr_checked, rd_checked);
    if (report.errors == 0) begin
      $display("BENCH run %s seed %0d: no errors, %0d cycles, %0.1f ns", test_name, seed, cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH run %s seed %0d: %0d errors, first: %s", test_name, seed, report.errors, report.first);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic finish_run();
    wait_drain(40000, "end of run");
    wait_clk(300);
    if (!drained()) begin
      fail("outputs arrived after the end of the run");
    end
    report_verdict();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.68;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("window_from_ns=%f", window_from_ns)) begin
      window_from_ns = WINDOW_FROM_NS;
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = WINDOW_CYCLES;
    end
    reg_period_ns = 4.0;
    reg_phase_ns = real'((seed * 1237) % 4000) / 1000.0;
    watchdog_ns = 300000.0;

    // Inputs and bench state from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fab_wr_tdata = '0;
    fab_wr_tvalid = 1'b0;
    fab_wr_tlast = 1'b0;
    fab_rd_tready = 1'b0;
    mc_wr_tready = 1'b0;
    mc_rd_tdata = '0;
    mc_rd_tvalid = 1'b0;
    mc_rd_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    core_flushed = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_last_low = 0;
    clk_rise_time = 0;
    reg_rise_time = 0;
    pend_fab_wr = 0;
    pend_mc_rd = 0;
    pend_mc_wr = 0;
    pend_fab_rd = 0;
    prev_mc_wr_valid = 0;
    prev_mc_wr_ready = 0;
    prev_mc_wr_data = '0;
    prev_mc_wr_last = 0;
    prev_fab_rd_valid = 0;
    prev_fab_rd_ready = 0;
    prev_fab_rd_data = '0;
    prev_fab_rd_last = 0;
    loopback = 0;
    wr_closed = 1;
    rd_closed = 1;
    keep_write_partial = 0;
    expect_silence = 0;
    expect_asleep = 0;
    wake_wr = 0;
    wake_rd = 0;
    outputs_armed = 0;
    reg_armed = 0;
    wr_coded_count = 0;
    wr_raw_count = 0;
    rd_coded_count = 0;
    rd_raw_count = 0;
    rd_last_total = -1;
    counts_known = 1;
    wr_first_beats = 0;
    rd_first_beats = 0;
    wr_checked = 0;
    rd_checked = 0;
    window_open = 0;
    window_fab_wr = 0;
    window_mc_rd = 0;
    window_mc_wr = 0;
    window_fab_rd = 0;
    reg_busy = 0;
    rdata_hold_valid = 0;
    rdata_hold = '0;
    report = new(ERROR_PRINTS);
    tmax_candidates.delete();
    tmax_candidates.push_back(8'h7F);
    random = new(32'(seed) * 32'd7919 + 32'd17);
    fab_wr_source = new(32'(seed) * 32'd31 + 32'd1);
    mc_rd_source = new(32'(seed) * 32'd31 + 32'd2);
    mc_wr_sink = new(32'(seed) * 32'd31 + 32'd3, BLOCK_BEATS);
    fab_rd_sink = new(32'(seed) * 32'd31 + 32'd4, BLOCK_BEATS);
    bench_ready = 1;

    // Clocks, with a reg_clk phase that the seed sets
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("BENCH run %s seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, period_ns,
             reg_phase_ns);
    case (test_name)
      "workload":      run_workload();
      "formats":       run_formats();
      "zero_runs":     run_zero_runs();
      "gaps":          run_gaps();
      "tables":        run_tables();
      "framing":       run_framing();
      "registers":     run_registers();
      "reset_core":    run_reset_core();
      "reset_reg":     run_reset_reg();
      "reset_both":    run_reset_both();
      "reset_offsets": run_reset_offsets();
      "power_load":    run_power_load();
      "power_idle":    run_power_idle();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "power_load" || test_name == "power_idle") begin
      report_verdict();
    end else begin
      finish_run();
    end
  end

endmodule
