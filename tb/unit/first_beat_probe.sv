// ============================================================================
// first_beat_probe.sv  Cycle of each read block's ends at the ports
// ============================================================================

module first_beat_probe (
  input logic clk,
  input logic fab_rd_tvalid,
  input logic fab_rd_tready,
  input logic fab_rd_tlast,
  input logic mc_rd_tvalid,
  input logic mc_rd_tready,
  input logic mc_rd_tlast
);

  longint cycle = 0;
  logic   block_start = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mc_rd_tvalid && mc_rd_tready && mc_rd_tlast) begin
      $display("PROBE mc_rd_last %0d", cycle);
    end
    if (fab_rd_tvalid && fab_rd_tready) begin
      if (block_start) begin
        $display("PROBE fab_rd_first %0d", cycle);
      end
      block_start <= fab_rd_tlast;
    end
  end

endmodule

bind milos_ece first_beat_probe u_first_beat_probe (.*);
