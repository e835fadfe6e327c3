// ============================================================================
// scan_shift_tb.sv  Shift of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS      = 17;
  localparam int  CORE_CHAINS = 16;
  localparam int  FLUSH_BITS  = 256;
  localparam real HALF_NS     = 5.0;

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];

  // ==========================================================================
  // Design
  // ==========================================================================

  bit           clk;
  bit           reg_clk;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  logic         fab_wr_tready;
  logic [255:0] fab_rd_tdata;
  logic         fab_rd_tvalid;
  logic         fab_rd_tlast;
  logic [255:0] mc_wr_tdata;
  logic         mc_wr_tvalid;
  logic         mc_wr_tlast;
  logic         mc_rd_tready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Functional inputs are held at rest, so only the scan path moves data
  milos_ece dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fab_wr_tdata  (256'b0),
    .fab_wr_tvalid (1'b0),
    .fab_wr_tlast  (1'b0),
    .fab_wr_tready (fab_wr_tready),
    .fab_rd_tdata  (fab_rd_tdata),
    .fab_rd_tvalid (fab_rd_tvalid),
    .fab_rd_tlast  (fab_rd_tlast),
    .fab_rd_tready (1'b0),
    .mc_wr_tdata   (mc_wr_tdata),
    .mc_wr_tvalid  (mc_wr_tvalid),
    .mc_wr_tlast   (mc_wr_tlast),
    .mc_wr_tready  (1'b0),
    .mc_rd_tdata   (256'b0),
    .mc_rd_tvalid  (1'b0),
    .mc_rd_tlast   (1'b0),
    .mc_rd_tready  (mc_rd_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run in phase at the shift period
  always #(HALF_NS) begin
    clk     = !clk;
    reg_clk = !reg_clk;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  bit pattern    [CHAINS][];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];

  initial begin
    logic [31:0] state [CHAINS];
    int          cycles;
    int          longest;
    int          faults;
    string       clock_name;

    // Plan
    faults  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), chain_inverted[chain]) ||
          chain_length[chain] < 1) begin
        $display("SCAN ERROR chain %0d has no length in the plan", chain);
        faults++;
        chain_length[chain] = 1;
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + FLUSH_BITS;

    // Shift mode
    scan_en   = 1'b1;
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      state[chain]   = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        pattern[chain][bit_index] = state[chain][0];
        state[chain] = lfsr_next(state[chain]);
      end
      scan_in[chain] = pattern[chain][0];
    end

    // Edge n loads bit n into the first flop, so scan_out shows bit
    // n - length + 1 between edges n and n + 1
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   bit_index;
        logic expected;
        bit_index = edge_index - chain_length[chain] + 1;
        if (bit_index < 0) begin
          continue;
        end
        expected = pattern[chain][bit_index] ^ chain_inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            $display("SCAN ERROR %.1f ns chain %0d bit %0d: scan_out %b, expected %b",
                     $realtime, chain, bit_index, scan_out[chain], expected);
          end
          mismatches[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    // Report
    $display("%5s %8s %7s %9s %9s %11s %8s %7s",
             "chain", "clock", "length", "inverted", "compared", "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed     = (mismatches[chain] == 0) && (compared[chain] > FLUSH_BITS);
      clock_name = (chain < CORE_CHAINS) ? "clk" : "reg_clk";
      $display("%5d %8s %7d %9s %9d %11d %8d %7s",
               chain, clock_name, chain_length[chain], chain_inverted[chain] ? "yes" : "no",
               compared[chain], mismatches[chain], unknowns[chain], passed ? "PASS" : "FAIL");
      faults += !passed;
    end
    $display("SCAN SHIFT cycles %0d at %.1f ns", cycles, 2.0 * HALF_NS);

    if (faults > 0) begin
      $display("SCAN FAIL");
      $error("%0d chains failed", faults);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
