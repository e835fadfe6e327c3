// ============================================================================
// power_window.sv  Activity dump of the power runs' window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  string file;
  real   from_ns;

  // Only the nets of the flat netlist are dumped, one level below the bench,
  // because the cell models' own wires would multiply the file size.
  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      if (!$value$plusargs("window_from_ns=%f", from_ns)) begin
        $display("BENCH ERROR: +activity_file needs +window_from_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, milos_ece_tb.dut);
    end
  end

endmodule
