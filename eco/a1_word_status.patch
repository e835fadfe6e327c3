--- a/rtl/ece_control.sv
+++ b/rtl/ece_control.sv
@@ -50,4 +50,5 @@
   logic        ready;
   logic [1:0]  frame_set;
+  logic        words_error_set;
 
   // Configuration crossing
@@ -69,4 +70,5 @@
   logic        held_ready;
   logic [1:0]  held_frame;
+  logic        held_words_error;
 
   ece_reg_access u_reg_access (
@@ -96,4 +98,5 @@
     .ready          (ready),
     .frame_set      (frame_set),
+    .words_error_set (words_error_set),
     .wr_enable      (wr_enable),
     .rd_enable      (rd_enable),
@@ -150,5 +153,6 @@
     .held_words_header (held_words_header),
     .held_ready        (held_ready),
-    .held_frame        (held_frame)
+    .held_frame        (held_frame),
+    .held_words_error  (held_words_error)
   );
 
@@ -165,4 +169,5 @@
     .held_ready        (held_ready),
     .held_frame        (held_frame),
+    .held_words_error  (held_words_error),
     .acknowledge       (status_acknowledge),
     .wr_coded_count    (wr_coded_count),
@@ -173,5 +178,6 @@
     .words_header      (words_header),
     .ready             (ready),
-    .frame_set         (frame_set)
+    .frame_set         (frame_set),
+    .words_error_set   (words_error_set)
   );
 
--- a/rtl/ece_reg_file.sv
+++ b/rtl/ece_reg_file.sv
@@ -19,4 +19,5 @@
   input  logic        ready,
   input  logic [1:0]  frame_set,
+  input  logic        words_error_set,
   output logic        wr_enable,
   output logic        rd_enable,
@@ -30,4 +31,6 @@
   logic [1:0] frame_clear;
   logic [1:0] frame_sticky;
+  logic       words_clear;
+  logic       words_error;
 
   // Bits 1 and 0 of the address are ignored
@@ -37,4 +40,5 @@
   assign write_tmax  = write & (word_address == ADDR_TMAX);
   assign frame_clear = write_data[1:0] & {2{write & (word_address == ADDR_STATUS)}};
+  assign words_clear = write_data[2] & write & (word_address == ADDR_STATUS);
 
   // CTRL
@@ -67,4 +71,11 @@
   end
 
+  // Word count error, where a set wins over a clear. The bit is also cleared
+  // while READY reads 0, which follows reg_rst and every core reset, because
+  // the register side has no other sign of rst_n.
+  always_ff @(posedge reg_clk) begin
+    words_error <= (words_error & ~words_clear & ready) | words_error_set;
+  end
+
   // Read multiplexer
   always_comb begin
@@ -83,4 +94,5 @@
       ADDR_STATUS: begin
         read_value[1:0] = frame_sticky;
+        read_value[2]   = words_error;
         read_value[8]   = ready;
       end
--- a/rtl/ece_status_sink.sv
+++ b/rtl/ece_status_sink.sv
@@ -15,4 +15,5 @@
   input  logic        held_ready,
   input  logic [1:0]  held_frame,
+  input  logic        held_words_error,
   output logic        acknowledge,
   output logic [15:0] wr_coded_count,
@@ -23,5 +24,6 @@
   output logic [10:0] words_header,
   output logic        ready,
-  output logic [1:0]  frame_set
+  output logic [1:0]  frame_set,
+  output logic        words_error_set
 );
 
@@ -69,5 +71,6 @@
 
   // Sticky bits are set on the take edge
-  assign frame_set = held_frame & {2{take}};
+  assign frame_set       = held_frame & {2{take}};
+  assign words_error_set = held_words_error & take;
 
 endmodule
--- a/rtl/ece_status_source.sv
+++ b/rtl/ece_status_source.sv
@@ -24,5 +24,6 @@
   output logic [10:0] held_words_header,
   output logic        held_ready,
-  output logic [1:0]  held_frame
+  output logic [1:0]  held_frame,
+  output logic        held_words_error
 );
 
@@ -35,4 +36,6 @@
   logic [1:0]  frame_event;
   logic [1:0]  frame_pending;
+  logic        words_event;
+  logic        words_pending;
 
   ece_sync u_acknowledge_sync (
@@ -82,4 +85,13 @@
   end
 
+  // A coded block that took other than its header's word count. Unlike the
+  // frame errors, an event in the load cycle stays pending for the next
+  // transfer, which saves the gate that would pass it into the held data.
+  assign words_event = rd_evt_coded & (rd_words_taken != rd_words_header);
+
+  always_ff @(posedge clk) begin
+    words_pending <= (words_pending & ~(core_rst | load)) | words_event;
+  end
+
   // Held data, not reset, changes only while the register side is idle
   always_ff @(posedge clk) begin
@@ -93,4 +105,5 @@
       held_ready        <= ready;
       held_frame        <= frame_pending | frame_event;
+      held_words_error  <= words_pending;
     end
   end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,5 +55,6 @@
                 low (DR-10)
 framing         write blocks ending early, late or never at beat 128, and
-                the read blocks of section 2.2 (DR-13)
+                the read blocks of section 2.2 (DR-13), then the word
+                count error of section 2.3
 registers       reset values, read and write, write 1 to clear, unmapped
                 and aliased addresses, handshake timing, enables, TMAX
@@ -174,16 +175,30 @@
 
 The exponents of a corrupt block are not checked, but its sign and mantissa
-bits must be known. Two raw blocks of random data are sent first, so that
-both read slots hold stale rows past the end of the short blocks.
+bits must be known, and its word count error bit is not checked. Two raw
+blocks of random data are sent first, so that both read slots hold stale
+rows past the end of the short blocks.
+
+2.3 Word count error
+--------------------
+
+After the framing blocks, the framing run sends clean coded blocks, which
+must leave STATUS bit 2 clear, and coded blocks whose header total is 1, 2,
+3 or 5 above or 1, 2 or 1,024 below the words that their lanes take, each of
+which must set it and round-trip. RD_WORDS must show both counts. The bit
+must clear on a write of 1 and on each reset alone, and set again after
+each. A clear is then written in each of 20 reg_clk cycles after the end of
+such a block, which must leave no other STATUS bit changed. The exact
+collision of a clear with a set is tested in the unit bench of the register
+port, which can see the take edge.
 
 3 Running
 =========
 
-The runs start from the root of the checkout, because the vectors are read
-from ``tests/cases``. The simulator needs the RTL, the macro models in
-``tb/macros``, the clock gate model in ``tb/cells``, and then
-``tb/ece_tb_pkg.sv`` and ``tb/milos_ece_tb.sv`` in that order. The kit has
-no simulation model of ``ICGx2_ASAP7_75t_L``, so ``tb/cells`` holds one (an
-enable latch open while CLK is low, and an AND). Sign-off supplies its own
+The runs start from the root of the checkout, because the vectors of
+stepping A1 are read from ``build/a1/tests/cases``. The simulator needs the
+RTL, the macro models in ``tb/macros``, the clock gate model in
+``tb/cells``, and then ``tb/ece_tb_pkg.sv`` and ``tb/milos_ece_tb.sv`` in
+that order. The kit has no simulation model of ``ICGx2_ASAP7_75t_L``, so
+``tb/cells`` holds one (an enable latch open while CLK is low, and an AND). Sign-off supplies its own
 kit cells and does not read it. The tools and their command lines are
 described in ``tools/README.rst``.
--- a/tb/ece_tb_pkg.sv
+++ b/tb/ece_tb_pkg.sv
@@ -23,5 +23,5 @@
   localparam bit [31:0] STATUS_WR_FRAME = 32'h0000_0001;
   localparam bit [31:0] STATUS_RD_FRAME = 32'h0000_0002;
-  localparam bit [31:0] STATUS_SPARE    = 32'h0000_0004;
+  localparam bit [31:0] STATUS_WORDS    = 32'h0000_0004;
   localparam bit [31:0] STATUS_READY    = 32'h0000_0100;
 
--- a/tb/milos_ece_tb.sv
+++ b/tb/milos_ece_tb.sv
@@ -868,5 +868,5 @@
   bit [31:0]  vector_meta [0:2];
 
-  // Fabric blocks and their memory-side streams from tests/cases
+  // Fabric blocks and their memory-side streams from the A1 vectors
   task automatic load_case(input string name, output ece_tb_block fab[$], output ece_tb_block mem[$],
                            output bit [7:0] maximum);
@@ -883,5 +883,5 @@
     mem.delete();
     maximum = 8'h7F;
-    path = {"tests/cases/", name, "_meta.hex"};
+    path = {"build/a1/tests/cases/", name, "_meta.hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
@@ -893,7 +893,7 @@
       vector_meta[i] = 0;
     end
-    $readmemh({"tests/cases/", name, "_meta.hex"}, vector_meta);
-    $readmemh({"tests/cases/", name, "_fab.hex"}, vector_fab);
-    $readmemh({"tests/cases/", name, "_mem.hex"}, vector_mem);
+    $readmemh({"build/a1/tests/cases/", name, "_meta.hex"}, vector_meta);
+    $readmemh({"build/a1/tests/cases/", name, "_fab.hex"}, vector_fab);
+    $readmemh({"build/a1/tests/cases/", name, "_mem.hex"}, vector_mem);
     blocks = vector_meta[0];
     beats = vector_meta[1];
@@ -983,5 +983,5 @@
 
   task automatic clear_status();
-    reg_write(ADDR_STATUS, STATUS_WR_FRAME | STATUS_RD_FRAME);
+    reg_write(ADDR_STATUS, STATUS_WR_FRAME | STATUS_RD_FRAME | STATUS_WORDS);
   endtask
 
@@ -1074,5 +1074,6 @@
     worst_rd_cycles = 0.0;
 
-    // 7-bit codes in bins 0 to 62, a 5-bit code in bin 5
+    // 7-bit codes in bins 0 to 62, a 5-bit code in bin 5. These blocks save
+    // less than an eighth, so stepping A1 stores them raw.
     for (int bin = 0; bin < 63; bin++) begin
       counts.push_back((bin == 5) ? 126 : 31);
@@ -1083,5 +1084,5 @@
                                                         $sformatf("dense7 block %0d", b)));
     end
-    sustain("dense7", blocks);
+    sustain("dense7", blocks, 0);
 
     // 8-bit codes in bins 1 to 62, in one run of 58 steps
@@ -1480,5 +1481,7 @@
     send_read(good, 8'h7F);
     wait_drain(20000, label);
-    check_status(STATUS_READY | (frame_error ? STATUS_RD_FRAME : 32'h0), {label, " STATUS"});
+    settle();
+    reg_expect(ADDR_STATUS, STATUS_READY | (frame_error ? STATUS_RD_FRAME : 32'h0),
+               (mode == EXPECT_ANY) ? ~STATUS_WORDS : 32'hFFFF_FFFF, {label, " STATUS"});
   endtask
 
@@ -1573,4 +1576,103 @@
     clear_status();
     check_status(STATUS_READY, "STATUS after clearing");
+    word_count_errors();
+  endtask
+
+  // ==========================================================================
+  // Word count error (STATUS bit 2)
+  // ==========================================================================
+
+  // Coded block whose header total is off by change from the words that its lanes take
+  function automatic ece_tb_block with_total(ece_tb_block fab, int change, string name);
+    ece_tb_block item;
+    bit [10:0]   total;
+    item = copy_block(ece_tb_coder::encode(fab, 8'h7F), name);
+    total = 11'(item.header_total() + change);
+    item.beat[item.size() - 1][242:232] = total;
+    item.mode = EXPECT_EXACT;
+    item.origin = fab;
+    return item;
+  endfunction
+
+  // The total does not steer decoding, so the block still round-trips
+  task automatic words_read(input int change, input bit [31:0] status, input string label);
+    ece_tb_block fab;
+    ece_tb_block item;
+    int          total;
+    fab = ece_tb_maker::make_block(random, KIND_TYPICAL, 8'h7F, {label, " source"});
+    item = with_total(fab, change, label);
+    total = ece_tb_coder::encode(fab, 8'h7F).header_total();
+    mc_rd_source.queue.push_back(item);
+    wait_drain(20000, label);
+    check_status(status, {label, " STATUS"});
+    reg_expect(ADDR_RD_WORDS, {5'h0, item.beat[item.size() - 1][242:232], 5'h0, 11'(total)}, 32'hFFFF_FFFF,
+               {label, " RD_WORDS"});
+  endtask
+
+  task automatic word_count_errors();
+    ece_tb_block fab;
+    bit [31:0]   data;
+    int          waited;
+
+    // Clean blocks, then too few and too many words
+    for (int b = 0; b < 3; b++) begin
+      fab = ece_tb_maker::make_block(random, b == 2 ? KIND_ESCAPES : KIND_TYPICAL, 8'h7F,
+                                     $sformatf("clean block %0d", b));
+      send_read(fab, 8'h7F);
+    end
+    wait_drain(20000, "clean blocks");
+    check_status(STATUS_READY, "STATUS after clean blocks");
+    words_read(1, STATUS_READY | STATUS_WORDS, "too few words");
+    reg_write(ADDR_STATUS, STATUS_RD_FRAME | STATUS_WR_FRAME);
+    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_WORDS, 32'hFFFF_FFFF, "word count error after clearing the others");
+    reg_write(ADDR_STATUS, STATUS_WORDS);
+    reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "word count error cleared");
+    words_read(-1, STATUS_READY | STATUS_WORDS, "too many words");
+    words_read(0, STATUS_READY | STATUS_WORDS, "clean block after an error");
+    clear_status();
+    words_read(-1024, STATUS_READY | STATUS_WORDS, "header total 1,024 below");
+    clear_status();
+    check_status(STATUS_READY, "word count error cleared again");
+
+    // Each reset alone clears the bit, and it sets again afterwards
+    words_read(2, STATUS_READY | STATUS_WORDS, "error before a core reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_ready("after a core reset with a word count error");
+    check_status(STATUS_READY, "STATUS after a core reset");
+    words_read(3, STATUS_READY | STATUS_WORDS, "error after a core reset");
+    pulse_reg_reset(REG_RESET_MIN);
+    wait_reg(RESET_ACT_EDGES + RELEASE_EDGES);
+    check_status(STATUS_READY, "STATUS after a register reset");
+    configure(2'b11, 8'h7F);
+    words_read(-2, STATUS_READY | STATUS_WORDS, "error after a register reset");
+
+    // A clear in every reg_clk cycle around the set leaves it set or clear,
+    // and the next set always shows
+    for (int offset = 0; offset < 20; offset++) begin
+      clear_status();
+      fab = ece_tb_maker::make_block(random, KIND_NARROW, 8'h7F, $sformatf("clear race %0d", offset));
+      mc_rd_source.queue.push_back(with_total(fab, 1, $sformatf("clear race %0d", offset)));
+      waited = 0;
+      while (waited < 4000 && !fab_rd_sink.partial()) begin
+        @(negedge clk);
+        waited++;
+      end
+      while (waited < 8000 && fab_rd_sink.partial()) begin
+        @(negedge clk);
+        waited++;
+      end
+      wait_reg(offset);
+      reg_write(ADDR_STATUS, STATUS_WORDS);
+      wait_drain(20000, "clear race");
+      settle();
+      reg_read(ADDR_STATUS, data);
+      if ((data & ~STATUS_WORDS) != STATUS_READY) begin
+        fail($sformatf("STATUS 0x%08h around a clear race", data));
+      end
+    end
+    clear_status();
+    words_read(5, STATUS_READY | STATUS_WORDS, "error after the clear races");
+    clear_status();
+    check_status(STATUS_READY, "STATUS at the end of the word count tests");
   endtask
 
@@ -1816,5 +1918,5 @@
     reg_write(ADDR_STATUS, STATUS_WR_FRAME);
     reg_expect(ADDR_STATUS, STATUS_READY | STATUS_RD_FRAME, 32'hFFFF_FFFF, "STATUS after clearing WR_FRAME");
-    reg_write(ADDR_STATUS, STATUS_READY | STATUS_SPARE | STATUS_RD_FRAME);
+    reg_write(ADDR_STATUS, STATUS_READY | STATUS_WORDS | STATUS_RD_FRAME);
     reg_expect(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after clearing RD_FRAME");
   endtask
--- a/tb/unit/ece_control_tb.sv
+++ b/tb/unit/ece_control_tb.sv
@@ -932,4 +932,27 @@
     reg_expect(ADDR_RD_WORDS, {5'b0, 11'h001, 5'b0, 11'h7FF}, "RD_WORDS");
 
+    // Word count error only on a coded block event with unequal counts
+    core_event(4);
+    settle();
+    reg_expect(ADDR_STATUS, 32'h0000_0100, "no word count error on a raw block");
+    core_event(3);
+    settle();
+    reg_expect(ADDR_STATUS, 32'h0000_0104, "word count error set");
+    reg_write(ADDR_STATUS, 32'h0000_0003);
+    reg_expect(ADDR_STATUS, 32'h0000_0104, "word count error after clearing the frame bits");
+    reg_write(ADDR_STATUS, 32'h0000_0004);
+    reg_expect(ADDR_STATUS, 32'h0000_0100, "word count error cleared");
+    for (int b = 0; b < 11; b++) begin
+      rd_words_header = rd_words_taken ^ (11'h1 << b);
+      core_event(3);
+      settle();
+      reg_expect(ADDR_STATUS, 32'h0000_0104, $sformatf("word count error from bit %0d", b));
+      reg_write(ADDR_STATUS, 32'h0000_0004);
+    end
+    rd_words_header = rd_words_taken;
+    core_event(3);
+    settle();
+    reg_expect(ADDR_STATUS, 32'h0000_0100, "no word count error on equal counts");
+
     // Event to STATUS and to a counter copy
     for (int i = 0; i < 20; i++) begin
@@ -983,5 +1006,9 @@
     int      collisions_before;
     collisions_before = clear_collisions;
-    core_event(bit_index == 0 ? 2 : 5);
+    if (bit_index == 2) begin
+      rd_words_header = rd_words_taken + 11'd1;
+    end
+    core_event(bit_index == 0 ? 2 : bit_index == 1 ? 5 : 3);
+    rd_words_header = rd_words_taken;
     aligned = 1'b0;
     tries   = 0;
@@ -991,5 +1018,5 @@
       aligned = dut.u_status_sink.u_request_sync.stage1 === 1'b1 &&
                 dut.u_status_sink.request_sync === 1'b0 &&
-                dut.held_frame[bit_index] === 1'b1;
+                (bit_index == 2 ? dut.held_words_error : dut.held_frame[bit_index]) === 1'b1;
     end
     #(DRIVE_DELAY);
@@ -1005,5 +1032,6 @@
   always @(posedge reg_clk) begin
     if (dut.u_reg_access.write === 1'b1 && dut.u_status_sink.take === 1'b1 &&
-        (dut.u_reg_file.frame_clear & dut.u_status_sink.frame_set) != 2'b00) begin
+        ((dut.u_reg_file.frame_clear & dut.u_status_sink.frame_set) != 2'b00 ||
+         (dut.u_reg_file.words_clear & dut.u_status_sink.words_error_set) === 1'b1)) begin
       clear_collisions++;
     end
@@ -1286,4 +1314,6 @@
     announce("test_clear_against_set RD_FRAME");
     test_clear_against_set(1);
+    announce("test_clear_against_set word count error");
+    test_clear_against_set(2);
     announce("test_event_in_load_cycle");
     test_event_in_load_cycle();
