--- a/rtl/ece_pkg.sv
+++ b/rtl/ece_pkg.sv
@@ -18,5 +18,5 @@
   localparam int TAKE_BITS   = 48;
   localparam int SIZE_BOUND  = 1744;
-  localparam int SIZE_LIMIT  = 16384;
+  localparam int SIZE_LIMIT  = 14336;
 
   // Register map
--- a/rtl/ece_wr_builder.sv
+++ b/rtl/ece_wr_builder.sv
@@ -219,5 +219,5 @@
   logic size_fits;
 
-  assign size_fits = size < 16'(SIZE_LIMIT);
+  assign size_fits = size <= 16'(SIZE_LIMIT);
 
   always_ff @(posedge clk) begin
--- a/tb/ece_tb_pkg.sv
+++ b/tb/ece_tb_pkg.sv
@@ -30,5 +30,5 @@
   localparam int MIN_CODED_BEATS = 76;
   localparam int SIZE_START      = 1744;
-  localparam int SIZE_LIMIT      = 16384;
+  localparam int SIZE_LIMIT      = 14336;
   localparam int TAKE_BITS       = 48;
 
@@ -313,5 +313,5 @@
         size_sum += escape_total * (length[63] + 8);
       end
-      if (SIZE_START + size_sum >= SIZE_LIMIT) begin
+      if (SIZE_START + size_sum > SIZE_LIMIT) begin
         for (int s = 0; s < BLOCK_BEATS; s++) begin
           mem.add(fab.beat[s], s == BLOCK_BEATS - 1);
