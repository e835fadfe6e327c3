// ============================================================================
// ece_control_tb.sv  Register port, crossings and reset unit testbench
// ============================================================================

`timescale 1ns / 1ps

module ece_control_tb;

  import ece_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD        = 0.68;
  localparam real REG_PERIOD        = 4.0;
  localparam real DRIVE_DELAY       = 0.2;
  localparam real LATENCY_LIMIT     = 140.0;
  localparam real WATCHDOG          = 2000000.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  GATE_HOLD_CYCLES  = 8;
  localparam int  ERROR_PRINTS      = 20;

  localparam logic [9:0] CFG_RESET = {2'b00, TMAX_RESET};

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        core_rst_ports;
  logic        core_rst;
  logic        core_gate_hold;
  logic        reg_rst_ports;
  logic        reg_rst;
  logic        reg_gate_hold;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        cfg_ready;
  logic        cfg_wr_enable;
  logic        cfg_rd_enable;
  logic [7:0]  cfg_tmax;

  // Events (wr coded, wr raw, wr frame, rd coded, rd raw, rd frame)
  logic [5:0]  events          = '0;
  logic [10:0] rd_words_taken  = '0;
  logic [10:0] rd_words_header = '0;

  ece_reset_ctrl u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_ports (core_rst_ports),
    .rst_logic (core_rst),
    .gate_hold (core_gate_hold)
  );

  ece_reset_ctrl u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_ports (reg_rst_ports),
    .rst_logic (reg_rst),
    .gate_hold (reg_gate_hold)
  );

  ece_control dut (
    .reg_clk         (reg_clk),
    .reg_rst_ports   (reg_rst_ports),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_rst        (core_rst),
    .cfg_ready       (cfg_ready),
    .cfg_wr_enable   (cfg_wr_enable),
    .cfg_rd_enable   (cfg_rd_enable),
    .cfg_tmax        (cfg_tmax),
    .wr_evt_coded    (events[0]),
    .wr_evt_raw      (events[1]),
    .wr_evt_frame    (events[2]),
    .rd_evt_coded    (events[3]),
    .rd_evt_raw      (events[4]),
    .rd_evt_frame    (events[5]),
    .rd_words_taken  (rd_words_taken),
    .rd_words_header (rd_words_header)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  int          errors   = 0;
  bit          checking = 1'b0;
  int unsigned seed     = 1;
  int unsigned rng_state;

  task automatic announce(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  realtime last_clk_edge = 0.0;
  realtime last_reg_edge = 0.0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    last_reg_edge = $realtime;
  end

  // Random delays are taken in steps of 1 ps, so that every delay control
  // has a known, nonzero value.
  task automatic delay_ps(input int picoseconds);
    repeat (picoseconds) begin
      #0.001;
    end
  endtask

  // Keeps an asynchronous reset edge off both clock edges, so that the
  // synchronizer latency in simulation is exact.
  task automatic avoid_edges();
    realtime clk_phase;
    realtime reg_phase;
    clk_phase = $realtime - last_clk_edge;
    reg_phase = $realtime - last_reg_edge;
    while (clk_phase < 0.02 || clk_phase > CLK_PERIOD - 0.02 ||
           reg_phase < 0.02 || reg_phase > REG_PERIOD - 0.02) begin
      #0.03;
      clk_phase = $realtime - last_clk_edge;
      reg_phase = $realtime - last_reg_edge;
    end
  endtask

  // ==========================================================================
  // Register-side model and handshake monitor
  // ==========================================================================

  logic        model_wr_enable = 1'b0;
  logic        model_rd_enable = 1'b0;
  logic [7:0]  model_tmax      = TMAX_RESET;
  logic [9:0]  cfg_history [$];

  logic        expect_ack      = 1'b0;
  logic        rdata_exact     = 1'b0;
  logic [31:0] expect_rdata    = '0;
  logic        rdata_may_move  = 1'b1;
  logic [31:0] rdata_previous  = '0;
  int          accesses        = 0;
  realtime     perform_time    = 0.0;
  realtime     reg_release     = 0.0;
  int          first_access_edge = -1;
  int          edges_after_reg_release = 0;

  function automatic logic [9:0] model_cfg();
    return {model_rd_enable, model_wr_enable, model_tmax};
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address, output logic exact);
    logic [7:0] word_address;
    word_address = {address[7:2], 2'b00};
    exact = 1'b1;
    case (word_address)
      ADDR_ID: begin
        return BLOCK_ID;
      end
      ADDR_CTRL: begin
        return {30'b0, model_rd_enable, model_wr_enable};
      end
      ADDR_TMAX: begin
        return {24'b0, model_tmax};
      end
      ADDR_STATUS, ADDR_WR_COUNT, ADDR_RD_COUNT, ADDR_RD_WORDS: begin
        exact = 1'b0;
        return '0;
      end
      default: begin
        return '0;
      end
    endcase
  endfunction

  always @(negedge reg_rst_n) begin
    edges_after_reg_release = -1;
  end

  always @(posedge reg_rst_n) begin
    reg_release             = $realtime;
    edges_after_reg_release = 0;
    first_access_edge       = -1;
  end

  always @(posedge reg_clk) begin : handshake_monitor
    logic       perform;
    logic       exact;
    logic [9:0] cfg_before;
    logic [31:0] read_word;

    if (edges_after_reg_release >= 0) begin
      edges_after_reg_release++;
    end

    // Outputs as the last edge left them
    if (checking) begin
      if (reg_ack !== expect_ack) begin
        fail($sformatf("reg_ack is %b, expected %b", reg_ack, expect_ack));
      end
      if (!rdata_may_move && reg_rdata !== rdata_previous) begin
        fail("reg_rdata changed without a read");
      end
      if (rdata_exact && reg_rdata !== expect_rdata) begin
        fail($sformatf("reg_rdata is %h, expected %h", reg_rdata, expect_rdata));
      end
      if ($isunknown({reg_ack, reg_rdata})) begin
        fail("register port output unknown");
      end
    end
    rdata_previous = reg_rdata;

    // What this edge does
    perform    = (reg_req === 1'b1) && (reg_ack === 1'b0) && (reg_rst_ports === 1'b0);
    expect_ack = (reg_req === 1'b1) && (reg_rst_ports === 1'b0);
    if (perform) begin
      accesses++;
      perform_time = $realtime;
      if (first_access_edge < 0 && edges_after_reg_release > 0) begin
        first_access_edge = edges_after_reg_release;
      end
    end

    rdata_exact    = 1'b0;
    rdata_may_move = (reg_rst === 1'b1) || (perform && !reg_we);
    if (reg_rst === 1'b1) begin
      rdata_exact  = 1'b1;
      expect_rdata = '0;
    end else if (perform && !reg_we) begin
      read_word    = model_read(reg_addr, exact);
      rdata_exact  = exact;
      expect_rdata = read_word;
    end

    // Register model
    cfg_before = model_cfg();
    if (reg_rst === 1'b1) begin
      model_wr_enable = 1'b0;
      model_rd_enable = 1'b0;
      model_tmax      = TMAX_RESET;
    end else if (perform && reg_we) begin
      if ({reg_addr[7:2], 2'b00} == ADDR_CTRL) begin
        model_wr_enable = reg_wdata[0];
        model_rd_enable = reg_wdata[1];
      end
      if ({reg_addr[7:2], 2'b00} == ADDR_TMAX) begin
        model_tmax = reg_wdata[7:0];
      end
    end
    if (model_cfg() != cfg_before) begin
      cfg_history.push_back(model_cfg());
    end
  end

  // ==========================================================================
  // Reset sequence monitor
  // ==========================================================================

  // Edge counts since the last change of each reset input, checked half a
  // cycle after each edge.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int core_last_low   = 0;
  int reg_low_edges   = 0;
  int reg_high_edges  = 0;
  int reg_last_low    = 0;
  int core_reset_edges = 0;
  int reg_reset_edges  = 0;
  int core_reset_min   = 1000000;
  int reg_reset_min    = 1000000;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_rst === 1'b1) begin
      core_reset_edges++;
    end else if (core_reset_edges > 0) begin
      if (checking && core_reset_edges < core_reset_min) begin
        core_reset_min = core_reset_edges;
      end
      core_reset_edges = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_high_edges == 0) begin
        reg_last_low = reg_low_edges;
      end
      reg_high_edges++;
      reg_low_edges = 0;
    end
    if (reg_rst === 1'b1) begin
      reg_reset_edges++;
    end else if (reg_reset_edges > 0) begin
      if (checking && reg_reset_edges < reg_reset_min) begin
        reg_reset_min = reg_reset_edges;
      end
      reg_reset_edges = 0;
    end
  end

  function automatic logic [2:0] reset_expect(input logic low, input int low_edges,
                                              input int high_edges, input int last_low,
                                              output logic [2:0] known);
    // Returns {gate_hold, rst_logic, rst_ports}
    known = 3'b000;
    reset_expect = 3'b000;
    if (low) begin
      if (low_edges >= 3) begin
        known        = 3'b111;
        reset_expect = 3'b111;
      end else if (low_edges == 2) begin
        known        = 3'b101;
        reset_expect = 3'b101;
      end
    end else if (last_low >= 3) begin
      known = 3'b111;
      if (high_edges <= 2) begin
        reset_expect = 3'b111;
      end else if (high_edges < 2 + GATE_HOLD_CYCLES) begin
        reset_expect = 3'b100;
      end else begin
        reset_expect = 3'b000;
      end
    end
  endfunction

  always @(negedge clk) begin : core_reset_monitor
    logic [2:0] expected;
    logic [2:0] known;
    expected = reset_expect(rst_n === 1'b0, core_low_edges, core_high_edges, core_last_low, known);
    if (checking && (({core_gate_hold, core_rst, core_rst_ports} ^ expected) & known) != 3'b000) begin
      fail($sformatf("core reset outputs %b, expected %b (mask %b)",
                     {core_gate_hold, core_rst, core_rst_ports}, expected, known));
    end
  end

  always @(negedge reg_clk) begin : reg_reset_monitor
    logic [2:0] expected;
    logic [2:0] known;
    expected = reset_expect(reg_rst_n === 1'b0, reg_low_edges, reg_high_edges, reg_last_low, known);
    if (checking && (({reg_gate_hold, reg_rst, reg_rst_ports} ^ expected) & known) != 3'b000) begin
      fail($sformatf("register reset outputs %b, expected %b (mask %b)",
                     {reg_gate_hold, reg_rst, reg_rst_ports}, expected, known));
    end
  end

  // ==========================================================================
  // Core-side configuration monitor
  // ==========================================================================

  logic [9:0] cfg_previous       = CFG_RESET;
  logic       cfg_ready_previous = 1'b0;
  logic       core_rst_previous  = 1'b1;
  int         cfg_index          = 0;
  int         cfg_takes          = 0;
  realtime    core_release       = 0.0;
  realtime    cfg_request_rise   = 0.0;
  realtime    status_request_rise = 0.0;

  always @(negedge core_rst) begin
    core_release = $realtime;
  end

  // Exact time of the last change of the core copies
  realtime cfg_change_time = 0.0;

  always begin
    @(cfg_tmax or cfg_wr_enable or cfg_rd_enable);
    cfg_change_time = $realtime;
  end

  always @(posedge dut.cfg_request) begin
    cfg_request_rise = $realtime;
  end

  always @(posedge dut.status_request) begin
    status_request_rise = $realtime;
  end

  always @(posedge clk) begin : cfg_monitor
    logic [9:0] cfg_now;
    int         found;
    cfg_now = {cfg_rd_enable, cfg_wr_enable, cfg_tmax};
    if (checking) begin
      if ($isunknown({cfg_ready, cfg_now})) begin
        fail("configuration output unknown");
      end
      if (core_rst_previous === 1'b1) begin
        if (cfg_ready !== 1'b0 || cfg_now !== CFG_RESET) begin
          fail("core copies not at their reset values after a core reset edge");
        end
      end else begin
        if (cfg_ready_previous && !cfg_ready) begin
          fail("cfg_ready fell without a core reset");
        end
        if (cfg_ready && !cfg_ready_previous) begin
          cfg_takes++;
          if (cfg_request_rise <= core_release) begin
            fail("first transfer after the core reset was started before the reset ended");
          end
        end
        if (cfg_now !== cfg_previous || (cfg_ready && !cfg_ready_previous)) begin
          found = -1;
          for (int i = cfg_index; i < cfg_history.size(); i++) begin
            if (found < 0 && cfg_history[i] == cfg_now) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("core took %h, which is torn or older than %h", cfg_now,
                           cfg_history[cfg_index]));
          end else begin
            cfg_index = found;
          end
        end
      end
    end
    cfg_previous       = cfg_now;
    cfg_ready_previous = cfg_ready;
    core_rst_previous  = core_rst;
  end

  // ==========================================================================
  // Held-data stability at every take
  // ==========================================================================

  realtime cfg_held_change    = 0.0;
  realtime cfg_take_time      = -100.0;
  realtime status_held_change = 0.0;
  realtime status_take_time   = -100.0;
  int      cfg_take_count     = 0;
  int      status_take_count  = 0;

  always begin
    @(dut.held_wr_enable or dut.held_rd_enable or dut.held_tmax);
    cfg_held_change = $realtime;
    if (checking && $realtime - cfg_take_time < CLK_PERIOD) begin
      fail("configuration held data changed at or just after a take");
    end
  end

  always @(posedge clk) begin
    if (dut.u_cfg_sink.take === 1'b1) begin
      cfg_take_time = $realtime;
      cfg_take_count++;
      if (checking && $realtime - cfg_held_change < CLK_PERIOD) begin
        fail("configuration held data changed less than a cycle before a take");
      end
      if (checking && cfg_held_change > cfg_request_rise) begin
        fail("configuration held data changed after its request rose");
      end
    end
  end

  always begin
    @(dut.held_wr_coded or dut.held_wr_raw or dut.held_rd_coded or dut.held_rd_raw or
      dut.held_words_taken or dut.held_words_header or dut.held_ready or dut.held_frame);
    status_held_change = $realtime;
    if (checking && $realtime - status_take_time < REG_PERIOD) begin
      fail("status held data changed at or just after a take");
    end
  end

  always @(posedge reg_clk) begin
    if (dut.u_status_sink.take === 1'b1) begin
      status_take_time = $realtime;
      status_take_count++;
      if (checking && $realtime - status_held_change < REG_PERIOD) begin
        fail("status held data changed less than a cycle before a take");
      end
      if (checking && status_held_change > status_request_rise) begin
        fail("status held data changed after its request rose");
      end
    end
  end

  // ==========================================================================
  // Round trips
  // ==========================================================================

  realtime cfg_round_min    = 1.0e9;
  realtime cfg_round_max    = 0.0;
  realtime status_round_min = 1.0e9;
  realtime status_round_max = 0.0;
  realtime cfg_last_rise    = -1.0;
  realtime status_last_rise = -1.0;
  bit      cfg_round_clean    = 1'b0;
  bit      status_round_clean = 1'b0;

  always @(negedge rst_n or negedge reg_rst_n) begin
    cfg_round_clean    = 1'b0;
    status_round_clean = 1'b0;
  end

  always @(posedge dut.cfg_request) begin
    if (cfg_round_clean && rst_n && reg_rst_n) begin
      if ($realtime - cfg_last_rise < cfg_round_min) begin
        cfg_round_min = $realtime - cfg_last_rise;
      end
      if ($realtime - cfg_last_rise > cfg_round_max) begin
        cfg_round_max = $realtime - cfg_last_rise;
      end
    end
    cfg_last_rise   = $realtime;
    cfg_round_clean = checking && rst_n && reg_rst_n && !reg_rst && !core_rst;
  end

  always @(posedge dut.status_request) begin
    if (status_round_clean && rst_n && reg_rst_n) begin
      if ($realtime - status_last_rise < status_round_min) begin
        status_round_min = $realtime - status_last_rise;
      end
      if ($realtime - status_last_rise > status_round_max) begin
        status_round_max = $realtime - status_last_rise;
      end
    end
    status_last_rise   = $realtime;
    status_round_clean = checking && rst_n && reg_rst_n && !reg_rst && !core_rst;
  end

  // ==========================================================================
  // Core-side event counts
  // ==========================================================================

  logic [15:0] expect_count [4];

  always @(posedge clk) begin
    if (core_rst !== 1'b0) begin
      for (int i = 0; i < 4; i++) begin
        expect_count[i] = '0;
      end
    end else begin
      expect_count[0] = expect_count[0] + 16'(events[0]);
      expect_count[1] = expect_count[1] + 16'(events[1]);
      expect_count[2] = expect_count[2] + 16'(events[3]);
      expect_count[3] = expect_count[3] + 16'(events[4]);
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  logic [31:0] last_read;

  // Requests are driven just after a register clock edge
  task automatic reg_align();
    realtime phase;
    phase = $realtime - last_reg_edge;
    if (phase < DRIVE_DELAY - 0.001 || phase > DRIVE_DELAY + 0.001) begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic reg_access(input logic we, input logic [7:0] address, input logic [31:0] data,
                            input int hold);
    reg_align();
    reg_we    = we;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b1);
    last_read = reg_rdata;
    repeat (hold) begin
      @(posedge reg_clk);
    end
    #(DRIVE_DELAY);
    reg_req   = 1'b0;
    reg_we    = random_word() % 2 == 1;
    reg_addr  = 8'(random_word());
    reg_wdata = random_word();
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b0);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int hold;
    hold = random_range(0, 2);
    reg_access(1'b1, address, data, hold);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int          hold;
    logic [31:0] garbage;
    hold    = random_range(0, 2);
    garbage = random_word();
    reg_access(1'b0, address, garbage, hold);
    data = last_read;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // ==========================================================================
  // Core-side helpers
  // ==========================================================================

  task automatic core_event(input int index);
    @(negedge clk);
    events[index] = 1'b1;
    @(negedge clk);
    events[index] = 1'b0;
  endtask

  // Waits for the core copies to reach a value, or fails after the limit
  task automatic wait_cfg(input logic [9:0] value, input realtime limit, output realtime elapsed,
                          input string what);
    realtime start;
    start = $realtime;
    while (!(cfg_ready === 1'b1 && {cfg_rd_enable, cfg_wr_enable, cfg_tmax} === value) &&
           $realtime - start < limit) begin
      @(posedge clk);
    end
    elapsed = $realtime - start;
    if (elapsed >= limit) begin
      fail($sformatf("%s: core copies %h, expected %h", what,
                     {cfg_rd_enable, cfg_wr_enable, cfg_tmax}, value));
    end
  endtask

  // Long enough for two round trips, so that both crossings have settled
  task automatic settle();
    #(LATENCY_LIMIT + 10.0);
    reg_align();
  endtask

  task automatic expect_counts(input string what);
    reg_expect(ADDR_WR_COUNT, {expect_count[1], expect_count[0]}, what);
    reg_expect(ADDR_RD_COUNT, {expect_count[3], expect_count[2]}, what);
  endtask

  // Both reset pulses start off the clock edges and last whole periods
  task automatic core_reset_pulse(input int cycles);
    avoid_edges();
    rst_n = 1'b0;
    repeat (cycles) begin
      #(CLK_PERIOD);
    end
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    avoid_edges();
    reg_rst_n = 1'b0;
    repeat (cycles) begin
      #(REG_PERIOD);
    end
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    avoid_edges();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      #(CLK_PERIOD);
    end
    rst_n = 1'b1;
    #(REG_RESET_CYCLES * REG_PERIOD - CORE_RESET_CYCLES * CLK_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // Sets CTRL and TMAX and waits until the core holds them
  task automatic configure(input logic [1:0] enables, input logic [7:0] tmax);
    realtime elapsed;
    reg_write(ADDR_CTRL, {30'b0, enables});
    reg_write(ADDR_TMAX, {24'b0, tmax});
    wait_cfg({enables, tmax}, 2.0 * LATENCY_LIMIT, elapsed, "configure");
    reg_align();
  endtask

  // An access raised in the first register cycle after reg_rst_n rises
  task automatic access_after_reg_reset(input int choice);
    @(posedge reg_rst_n);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    case (choice % 3)
      0: begin
        reg_expect(ADDR_TMAX, {24'b0, TMAX_RESET}, "first access after reset");
      end
      1: begin
        reg_expect(ADDR_STATUS, 32'h0, "first access after reset");
      end
      default: begin
        reg_write(ADDR_TMAX, 32'h0000_00C3);
      end
    endcase
    if (first_access_edge < 0) begin
      fail("no access after reg_rst_n rose");
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  realtime write_latency_max  = 0.0;
  realtime event_latency_max  = 0.0;
  realtime count_latency_max  = 0.0;
  realtime reg_recovery_max   = 0.0;
  realtime core_recovery_max  = 0.0;
  int      first_access_max   = 0;
  int      clear_collisions   = 0;
  int      load_collisions    = 0;
  bit      pulse_done         = 1'b0;

  task automatic power_up();
    realtime elapsed;
    #(100 * CLK_PERIOD);
    checking = 1'b1;
    if (random_word() % 2 == 1) begin
      delay_ps(random_range(1, 3000));
      avoid_edges();
      rst_n = 1'b1;
      delay_ps(random_range(1, 8000));
      avoid_edges();
      reg_rst_n = 1'b1;
    end else begin
      delay_ps(random_range(1, 3000));
      avoid_edges();
      reg_rst_n = 1'b1;
      delay_ps(random_range(1, 8000));
      avoid_edges();
      rst_n = 1'b1;
    end
    wait_cfg(CFG_RESET, 2.0 * LATENCY_LIMIT, elapsed, "power-up transfer");
  endtask

  task automatic test_reset_values();
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    reg_expect(ADDR_TMAX, {24'b0, TMAX_RESET}, "TMAX reset");
    expect_counts("counters reset");
    reg_expect(ADDR_RD_WORDS, 32'h0, "RD_WORDS reset");
    settle();
    reg_expect(ADDR_STATUS, 32'h0000_0100, "STATUS once ready");
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL unused bits");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h2, "CTRL RD_EN");
    reg_write(ADDR_CTRL | 8'h3, 32'h1);
    reg_expect(ADDR_CTRL | 8'h2, 32'h1, "CTRL through low address bits");
    reg_write(ADDR_TMAX, 32'hFFFF_FFFF);
    reg_expect(ADDR_TMAX, 32'hFF, "TMAX unused bits");
    reg_write(ADDR_TMAX | 8'h1, 32'h1234_5600);
    reg_expect(ADDR_TMAX, 32'h0, "TMAX zero");
    for (int i = 0; i < 8; i++) begin
      value = random_word();
      reg_write(ADDR_TMAX, value);
      reg_expect(ADDR_TMAX, {24'b0, value[7:0]}, "TMAX random");
      reg_write(ADDR_CTRL, value);
      reg_expect(ADDR_CTRL, {30'b0, value[1:0]}, "CTRL random");
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_WR_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_RD_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_RD_WORDS, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FEF8);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after write");
    expect_counts("counters after write");
    reg_expect(ADDR_RD_WORDS, 32'h0, "RD_WORDS after write");
    reg_expect(ADDR_STATUS, 32'h0000_0100, "STATUS after write");
    configure(2'b11, 8'd130);
  endtask

  task automatic test_unmapped();
    int offset;
    for (int address = 'h1C; address < 256; address += 4) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      offset = random_range(0, 3);
      reg_expect(8'(address + offset), 32'h0, "unmapped address");
    end
    reg_expect(ADDR_CTRL, 32'h3, "CTRL after unmapped writes");
    reg_expect(ADDR_TMAX, 32'd130, "TMAX after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h0000_0100, "STATUS after unmapped writes");
    expect_counts("counters after unmapped writes");
  endtask

  // Back-to-back and held requests, checked on every edge by the monitor
  task automatic test_handshake();
    logic [31:0] value;
    int          hold;
    int          start;
    start = accesses;
    for (int i = 0; i < 40; i++) begin
      value = random_word();
      hold  = random_range(0, 4);
      reg_access(1'b1, ADDR_TMAX, value, hold);
      hold  = random_range(0, 4);
      reg_access(1'b0, ADDR_TMAX, 32'h0, hold);
      if (last_read !== {24'b0, value[7:0]}) begin
        fail("back-to-back read after write");
      end
      if (random_word() % 4 == 0) begin
        repeat (random_range(1, 3)) begin
          @(posedge reg_clk);
        end
      end
    end
    if (accesses - start != 80) begin
      fail($sformatf("%0d accesses performed for 80 requests", accesses - start));
    end
    configure(2'b11, 8'd130);
  endtask

  task automatic test_config_latency();
    logic [7:0] value;
    logic [1:0] enables;
    realtime    elapsed;
    realtime    written;
    for (int i = 0; i < 40; i++) begin
      repeat (random_range(0, 40)) begin
        @(posedge clk);
      end
      value   = 8'(random_word());
      enables = 2'(random_word());
      if (value == cfg_tmax) begin
        value = value ^ 8'h80;
      end
      reg_write(ADDR_CTRL, {30'b0, enables});
      reg_align();
      reg_write(ADDR_TMAX, {24'b0, value});
      written = perform_time;
      wait_cfg({enables, value}, 2.0 * LATENCY_LIMIT, elapsed, "configuration latency");
      elapsed = cfg_change_time - written;
      if (elapsed > write_latency_max) begin
        write_latency_max = elapsed;
      end
    end

    // Two quick writes leave the core at the last one
    reg_write(ADDR_TMAX, 32'h11);
    reg_write(ADDR_TMAX, 32'hEE);
    settle();
    if (cfg_tmax !== 8'hEE) begin
      fail("core did not end with the last of two quick writes");
    end
    configure(2'b11, 8'd130);
  endtask

  task automatic test_status();
    realtime start;
    logic [15:0] seen;

    // Counters and word counts
    for (int i = 0; i < 4; i++) begin
      repeat (random_range(1, 9)) begin
        core_event(i < 2 ? i : i + 1);
      end
    end
    rd_words_taken  = 11'h5A5;
    rd_words_header = 11'h2DA;
    settle();
    expect_counts("counters");
    reg_expect(ADDR_RD_WORDS, {5'b0, 11'h2DA, 5'b0, 11'h5A5}, "RD_WORDS");
    rd_words_taken  = 11'h7FF;
    rd_words_header = 11'h001;
    settle();
    reg_expect(ADDR_RD_WORDS, {5'b0, 11'h001, 5'b0, 11'h7FF}, "RD_WORDS");

    // Event to STATUS and to a counter copy
    for (int i = 0; i < 20; i++) begin
      repeat (random_range(0, 50)) begin
        @(posedge clk);
      end
      @(negedge clk);
      start     = $realtime + CLK_PERIOD / 2.0;
      events[2] = 1'b1;
      events[0] = 1'b1;
      seen      = expect_count[0];
      @(negedge clk);
      events[2] = 1'b0;
      events[0] = 1'b0;
      while (dut.u_status_sink.wr_coded_count === seen && $realtime - start < 2.0 * LATENCY_LIMIT) begin
        @(posedge reg_clk);
      end
      if ($realtime - start > count_latency_max) begin
        count_latency_max = $realtime - start;
      end
      while (dut.u_reg_file.frame_sticky[0] !== 1'b1 && $realtime - start < 2.0 * LATENCY_LIMIT) begin
        @(posedge reg_clk);
      end
      if ($realtime - start > event_latency_max) begin
        event_latency_max = $realtime - start;
      end
      reg_expect(ADDR_STATUS, 32'h0000_0101, "WR_FRAME set");
      reg_write(ADDR_STATUS, 32'h0000_0002);
      reg_expect(ADDR_STATUS, 32'h0000_0101, "WR_FRAME after clearing the other bit");
      reg_write(ADDR_STATUS, 32'h0000_0001);
      reg_expect(ADDR_STATUS, 32'h0000_0100, "WR_FRAME cleared");
    end

    // Read frame error, then both at once, and the spare bit stays zero
    core_event(5);
    settle();
    reg_expect(ADDR_STATUS, 32'h0000_0102, "RD_FRAME set");
    core_event(2);
    settle();
    reg_write(ADDR_STATUS, 32'h0000_0104);
    reg_expect(ADDR_STATUS, 32'h0000_0103, "both frame bits, spare bit");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0000_0100, "both frame bits cleared");
    expect_counts("counters after events");
  endtask

  // A write of 1 on the edge at which the crossing sets the same bit
  task automatic test_clear_against_set(input int bit_index);
    int      tries;
    bit      aligned;
    int      collisions_before;
    collisions_before = clear_collisions;
    core_event(bit_index == 0 ? 2 : 5);
    aligned = 1'b0;
    tries   = 0;
    while (!aligned && tries < 200) begin
      @(posedge reg_clk);
      tries++;
      aligned = dut.u_status_sink.u_request_sync.stage1 === 1'b1 &&
                dut.u_status_sink.request_sync === 1'b0 &&
                dut.held_frame[bit_index] === 1'b1;
    end
    #(DRIVE_DELAY);
    reg_access(1'b1, ADDR_STATUS, 32'(1) << bit_index, 0);
    if (clear_collisions == collisions_before) begin
      fail("write did not meet the set edge");
    end
    reg_expect(ADDR_STATUS, 32'h0000_0100 | (32'(1) << bit_index), "set wins over clear");
    reg_write(ADDR_STATUS, 32'(1) << bit_index);
    reg_expect(ADDR_STATUS, 32'h0000_0100, "cleared after the collision");
  endtask

  always @(posedge reg_clk) begin
    if (dut.u_reg_access.write === 1'b1 && dut.u_status_sink.take === 1'b1 &&
        (dut.u_reg_file.frame_clear & dut.u_status_sink.frame_set) != 2'b00) begin
      clear_collisions++;
    end
  end

  // An event in the cycle that loads the status held data
  task automatic test_event_in_load_cycle();
    for (int i = 0; i < 4; i++) begin
      int collisions_before;
      collisions_before = load_collisions;
      @(negedge clk);
      while (dut.u_status_source.load !== 1'b1) begin
        @(negedge clk);
      end
      events[i % 2 == 0 ? 2 : 5] = 1'b1;
      events[i % 2 == 0 ? 0 : 4] = 1'b1;
      @(negedge clk);
      events = '0;
      if (load_collisions == collisions_before) begin
        fail("event did not meet the load cycle");
      end
      settle();
      reg_expect(ADDR_STATUS, i % 2 == 0 ? 32'h0000_0101 : 32'h0000_0102, "event in the load cycle");
      reg_write(ADDR_STATUS, 32'h3);
      expect_counts("counter event in the load cycle");
    end
  endtask

  always @(posedge clk) begin
    if (dut.u_status_source.load === 1'b1 && (events[2] | events[5])) begin
      load_collisions++;
    end
  end

  // Every counter wraps, and reads during the run are never ahead or mixed
  task automatic test_counter_wrap();
    logic [31:0] data;
    logic [15:0] previous;
    realtime     finish_time;
    previous = expect_count[0];
    @(negedge clk);
    events = 6'b011011;
    finish_time = $realtime + (65536 + 5) * CLK_PERIOD;
    while ($realtime < finish_time) begin
      reg_read(ADDR_WR_COUNT, data);
      if (16'(expect_count[0] - data[15:0]) > 16'd4096) begin
        fail("WR_COUNT read ahead of the core");
      end
      if (16'(data[15:0] - previous) > 16'd4096) begin
        fail("WR_COUNT read went backward");
      end
      if (16'(data[31:16] - data[15:0]) != 16'(expect_count[1] - expect_count[0])) begin
        fail("WR_COUNT fields from different transfers");
      end
      previous = data[15:0];
    end
    @(negedge clk);
    events = '0;
    settle();
    expect_counts("counters after wrapping");
  endtask

  // Requests that are pending while the register reset is active
  task automatic test_request_across_reset();
    realtime elapsed;
    configure(2'b11, 8'd130);

    // Held through the reset with its acknowledge high
    pulse_done = 1'b0;
    fork
      begin
        #(6.0 * REG_PERIOD);
        reg_reset_pulse(REG_RESET_CYCLES);
        pulse_done = 1'b1;
      end
    join_none
    reg_access(1'b0, ADDR_TMAX, 32'h0, 20);
    if (last_read !== 32'd130) begin
      fail("read before a reset");
    end
    wait (pulse_done);
    reg_expect(ADDR_TMAX, {24'b0, TMAX_RESET}, "TMAX after a reset with a request held");

    // Raised while the reset is active
    pulse_done = 1'b0;
    fork
      begin
        reg_reset_pulse(REG_RESET_CYCLES);
        pulse_done = 1'b1;
      end
    join_none
    #(4.0 * REG_PERIOD);
    reg_write(ADDR_TMAX, 32'h0000_003C);
    if (first_access_edge != 4) begin
      fail($sformatf("request pending in reset performed on edge %0d after release", first_access_edge));
    end
    wait (pulse_done);
    reg_expect(ADDR_TMAX, 32'h3C, "write pending in reset");
    wait_cfg({2'b00, 8'h3C}, 2.0 * LATENCY_LIMIT, elapsed, "write pending in reset");
  endtask

  // Register reset alone, at each cycle of a configuration round trip
  task automatic test_reg_reset_sweep();
    realtime elapsed;
    realtime written;
    for (int offset = 1; offset <= 10; offset++) begin
      configure(2'b11, 8'd130);
      @(posedge dut.cfg_request);
      repeat (offset - 1) begin
        @(posedge reg_clk);
      end
      #(DRIVE_DELAY);
      pulse_done = 1'b0;
      fork
        begin
          delay_ps(random_range(100, 3800));
          reg_reset_pulse(REG_RESET_CYCLES);
          pulse_done = 1'b1;
        end
      join_none
      reg_access(1'b1, ADDR_TMAX, 32'h0000_007D, 0);
      access_after_reg_reset(offset);
      wait (pulse_done);
      written = reg_release;
      if (offset % 3 == 2) begin
        wait_cfg({2'b00, 8'hC3}, 2.0 * LATENCY_LIMIT, elapsed, "register reset, then a write");
        reg_expect(ADDR_TMAX, 32'hC3, "written after reset");
      end else begin
        wait_cfg(CFG_RESET, 2.0 * LATENCY_LIMIT, elapsed, "register reset alone");
        reg_expect(ADDR_TMAX, {24'b0, TMAX_RESET}, "TMAX after reset");
      end
      elapsed = cfg_change_time - written;
      if (elapsed > reg_recovery_max) begin
        reg_recovery_max = elapsed;
      end
      if (first_access_edge > first_access_max) begin
        first_access_max = first_access_edge;
      end
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
      if (cfg_ready !== 1'b1) begin
        fail("cfg_ready fell on a register reset");
      end
      settle();
      reg_expect(ADDR_STATUS, 32'h0000_0100, "STATUS after register reset");
      expect_counts("counters after register reset");
    end
  endtask

  // Core reset alone, at each clk cycle of both round trips
  task automatic test_core_reset_sweep(input bit status_side);
    realtime elapsed;
    logic [7:0] value;
    for (int offset = 0; offset < 44; offset++) begin
      configure(2'b11, 8'd130);
      core_event(0);
      core_event(4);
      if (status_side) begin
        @(posedge dut.status_request);
      end else begin
        @(posedge dut.cfg_request);
      end
      repeat (offset) begin
        @(posedge clk);
      end
      delay_ps(random_range(20, 660));
      value = 8'(offset * 5 + 1);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          @(posedge reg_clk);
          #(DRIVE_DELAY);
          reg_access(1'b1, ADDR_TMAX, {24'b0, value}, 0);
        end
      join
      wait (cfg_ready === 1'b1);
      if ({cfg_rd_enable, cfg_wr_enable, cfg_tmax} !== {2'b11, value}) begin
        fail($sformatf("first configuration after a core reset is %h, expected %h",
                       {cfg_rd_enable, cfg_wr_enable, cfg_tmax}, {2'b11, value}));
      end
      elapsed = $realtime - core_release;
      if (elapsed > core_recovery_max) begin
        core_recovery_max = elapsed;
      end
      reg_align();
      reg_expect(ADDR_TMAX, {24'b0, value}, "TMAX kept over a core reset");
      reg_expect(ADDR_CTRL, 32'h3, "CTRL kept over a core reset");
      settle();
      expect_counts("counters restart after a core reset");
      reg_expect(ADDR_STATUS, 32'h0000_0100, "READY after a core reset");
    end
  endtask

  // Both resets together at their minimum lengths
  task automatic test_both_reset_sweep();
    realtime elapsed;
    for (int offset = 1; offset <= 10; offset++) begin
      configure(2'b11, 8'd130);
      core_event(1);
      @(posedge dut.cfg_request);
      repeat (offset - 1) begin
        @(posedge reg_clk);
      end
      #(DRIVE_DELAY);
      pulse_done = 1'b0;
      fork
        begin
          delay_ps(random_range(100, 3800));
          both_reset_pulse();
          pulse_done = 1'b1;
        end
      join_none
      reg_access(1'b1, ADDR_CTRL, 32'h0000_0001, 0);
      access_after_reg_reset(offset + 1);
      wait (pulse_done);
      if (offset % 3 == 1) begin
        wait_cfg({2'b00, 8'hC3}, 2.0 * LATENCY_LIMIT, elapsed, "both resets, then a write");
      end else begin
        wait_cfg(CFG_RESET, 2.0 * LATENCY_LIMIT, elapsed, "both resets");
      end
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after both resets");
      settle();
      expect_counts("counters after both resets");
      reg_expect(ADDR_STATUS, 32'h0000_0100, "STATUS after both resets");
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int reg_phase;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    reg_phase = 50 + int'(random_word() % 3900);
    cfg_history.push_back(CFG_RESET);

    fork
      forever begin
        #(CLK_PERIOD / 2.0);
        clk = ~clk;
      end
      begin
        delay_ps(reg_phase);
        forever begin
          #(REG_PERIOD / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    announce("power_up");
    power_up();
    announce("test_reset_values");
    test_reset_values();
    announce("test_read_write");
    test_read_write();
    announce("test_unmapped");
    test_unmapped();
    announce("test_handshake");
    test_handshake();
    announce("test_config_latency");
    test_config_latency();
    announce("test_status");
    test_status();
    announce("test_clear_against_set WR_FRAME");
    test_clear_against_set(0);
    announce("test_clear_against_set RD_FRAME");
    test_clear_against_set(1);
    announce("test_event_in_load_cycle");
    test_event_in_load_cycle();
    announce("test_counter_wrap");
    test_counter_wrap();
    announce("test_request_across_reset");
    test_request_across_reset();
    announce("test_reg_reset_sweep");
    test_reg_reset_sweep();
    announce("test_core_reset_sweep configuration");
    test_core_reset_sweep(1'b0);
    announce("test_core_reset_sweep status");
    test_core_reset_sweep(1'b1);
    announce("test_both_reset_sweep");
    test_both_reset_sweep();

    // Results
    if (2.0 * cfg_round_max > LATENCY_LIMIT || 2.0 * status_round_max > LATENCY_LIMIT) begin
      fail("two round trips exceed the latency limit");
    end
    if (write_latency_max > LATENCY_LIMIT || event_latency_max > LATENCY_LIMIT) begin
      fail("a write or an event took longer than the latency limit");
    end
    if (write_latency_max > 2.0 * cfg_round_max) begin
      fail("a write took longer than two round trips");
    end
    if (core_reset_min != CORE_RESET_CYCLES || reg_reset_min != REG_RESET_CYCLES) begin
      fail($sformatf("logic reset lasted %0d and %0d cycles at minimum length",
                     core_reset_min, reg_reset_min));
    end
    $display("seed %0d, register clock phase %0d ps", seed, reg_phase);
    $display("configuration round trip %0.3f to %0.3f ns, status round trip %0.3f to %0.3f ns",
             cfg_round_min, cfg_round_max, status_round_min, status_round_max);
    $display("write to core at most %0.3f ns, event to STATUS at most %0.3f ns, to a counter at most %0.3f ns",
             write_latency_max, event_latency_max, count_latency_max);
    $display("core copies after reg_rst_n rises at most %0.3f ns, cfg_ready after the core reset ends at most %0.3f ns",
             reg_recovery_max, core_recovery_max);
    $display("first access after reg_rst_n rises performed on edge %0d at latest; logic reset %0d clk and %0d reg_clk cycles at minimum length",
             first_access_max, core_reset_min, reg_reset_min);
    $display("%0d accesses, %0d configuration takes, %0d status takes, %0d set and clear collisions, %0d load collisions",
             accesses, cfg_take_count, status_take_count, clear_collisions, load_collisions);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
