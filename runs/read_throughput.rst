.. ==========================================================================
.. read_throughput.rst  Dense read rate, stream reader and cycle model
.. ==========================================================================

==============================================
Read throughput: stream reader rows in flight
==============================================

The dense read run of the testbench (30 coded blocks of 7-bit codes back to
back on mc_rd, fab_rd always ready) read 129.96 cycles a block against the
128 of the specification, while the cycle model of that time gave 128.00.
The run was kept as a listed miss and outside the sign-off runs.

.. code-block:: text

   FIGURE dense_rd_memory_beats 124
   FIGURE dense_rd_block_cycles 129.96
   BENCH ERROR at 3189.200 ns: coded blocks of 7-bit codes took 129.96 cycles a block to read, more than 128.5
   BENCH FAIL

1 Cause
=======

A row becomes visible to the parse three cycles after the reader issues its
read (address register, macro, output register), and its place in the row
FIFO is free again one cycle after the parse pops it, so each place comes back
every four cycles. The parse moves only with three whole rows in view and can
take two rows in one step, for two steps running when it catches up. One row
a cycle therefore needs eight rows in flight. The reader allowed six. After a
step in which most lanes took a word, the parse waited for rows (about 22
cycles a block in the model), fell behind the decoder, and the decoder then
stalled on its take-flag FIFO and on lanes short of bits.

2 Fix
=====

The reader now issues while fewer than eight rows are in flight, and its row
FIFO has six entries with pointers that wrap at six (commit 47a4539). With
the parse stopped, one slot's output and RAM registers hold two of the eight
rows, so six entries are enough.

The table below compares the rows in flight on the same dense blocks, from
the cycle model and the RTL.

====== =================== ================== ================================
Rows   Read, model         Read, RTL          Parse waits for a row
====== =================== ================== ================================
6      130.00              129.96             about 21.7 cycles a block
7      128.00              128.00             19 cycles over blocks 2 to 29
8      128.00              128.00             only in the first block
====== =================== ================== ================================

Synthesis of the fixed RTL (make synth) gave 105,183 cells against 103,876,
27,680 flops against 27,154 and 27,610.7 um2 against 27,350.3 (+0.95%), and
no path through the reader among its worst estimated paths.

3 Workloads
===========

The workload run now measures six sustained workloads in both directions and
fails above 128.5 cycles a block. Its FIGURE lines wr_block_cycles and
rd_block_cycles, which the sign-off goals judge, are the worst over the six.
The cycle model was brought to the RTL's latencies (idle wake, reader and
decoder start, table row of a raw block, slot release, fab_rd register) and
rebuilds the testbench's blocks from its random sequence. Both give these
figures.

=========== ============== ============ ============== ============
Workload    Write, model   Write, RTL   Read, model    Read, RTL
=========== ============== ============ ============== ============
dense7      128.00         128.00       128.00         128.00
dense8      128.00         128.00       128.00         128.00
escapes     128.00         128.00       128.00         128.00
raw         128.00         128.00       128.00         128.00
zeros       128.00         128.00       128.00         128.00
typical     128.00         128.00       128.00         128.00
=========== ============== ============ ============== ============

On the RTL before the fix the same run gave 129.78 (dense7), 138.44 (dense8)
and 129.67 (escapes) for reads. The RTL figures are from make bench with
BENCH_TESTS=workload at seed 1.

4 Open
======

Blocks that alternate between raw and coded read at 129.00 cycles a block in
the model, because each change from a raw to a coded block costs two cycles.
No testbench run measures that pattern, so it is unchecked on the RTL. The
model's last mc_wr beat comes 19 cycles after the RTL's, while the write rates
agree; the emitter FIFO peak of the model is therefore an upper estimate.
