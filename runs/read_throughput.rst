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

4 Raw and coded blocks in turn
==============================

The cycle model read blocks that alternate between raw and coded at 129.00
cycles a block, and no testbench run measured that pattern. The workload run
now sends six raw blocks in turn with the first six typical vectors, in both
directions with loopback, and the model's bench mode rebuilds the same blocks.
Raw blocks fall outside the rate condition, so the run prints its figures
without judging them, and the worst-case figures leave it out. The lines below
are from make bench with BENCH_TESTS=workload at seed 1.

.. code-block:: text

   FIGURE alternating_wr_block_cycles 128.00
   FIGURE alternating_rd_block_cycles 129.22
   FIGURE wr_block_cycles 128.00
   FIGURE rd_block_cycles 128.00
   BENCH run workload checked 102 mc_wr blocks and 118 fab_rd blocks
   BENCH PASS

The RTL and the model give the same first fab_rd beats, counted from the last
mc_rd beat of the first block, and so the same figures. The first three
intervals between first beats are 131 cycles and every later one is 129. The
bench measures from the third block to the twelfth, which gives
(131 + 8 x 129)/9 = 129.22. The table below compares the figures.

=========================== ============ ============ ============ ============
Run                         Write, model Write, RTL   Read, model  Read, RTL
=========================== ============ ============ ============ ============
bench traffic, loopback     128.00       128.00       129.22       129.22
read path loaded            n/a          n/a          129.00       not run
model's own blocks, steady  128.00       not run      129.00       not run
=========================== ============ ============ ============ ============

The earlier explanation, two cycles at each change from a raw to a coded block,
was wrong in its detail but gave the right rate. The fab_rd handshake and the
states of the decoder and the parse, printed cycle by cycle from a copy of the
bench that is not kept, show one idle fab_rd cycle after every block from the
fourth on, after raw and after coded blocks alike. After a raw block, the
decoder sees the end of the block one cycle after its last row load and starts
the coded block in that cycle, so its first step comes one cycle late. After a
coded block, the parse, which follows the decoder's take flags one step behind,
takes the last step's sign-mantissa words in the cycle after the decoder's last
step, and the raw block's first row can enter the lookup pipeline only once the
parse has left the coded block. Until the read path has fallen behind the
arrival of the blocks, a raw block leaves right behind its last mc_rd beat, and
two cycles pass between its first row, which comes from the table register, and
its second, which comes from the RAM. This makes the first three intervals
longer. No RTL or model latency was changed.

5 Open
======

The model's last mc_wr beat comes 19 cycles after the RTL's, while the write
rates agree. The emitter FIFO peak of the model is therefore an upper estimate.
The alternating figures come from seed 1 and these twelve blocks only.
