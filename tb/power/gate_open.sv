// ============================================================================
// gate_open.sv  Root clock gates held open, for the bad idle run
// ============================================================================

`timescale 1ns/1ps

module gate_open;

  // The enable latch inside the clock gate model is forced, since the SE and
  // ENA nets of the netlist may be shared with other cells.
  initial begin
    force milos_ece_tb.dut.\u_wr.u_wake.u_gate.u_icg .enable = 1'b1;
    force milos_ece_tb.dut.\u_rd.u_wake.u_gate.u_icg .enable = 1'b1;
  end

endmodule
