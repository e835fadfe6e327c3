.. ==========================================================================
.. rtl_mend.rst  Escape total and read parse start, RTL to layout
.. ==========================================================================

===================================================
Runs 35 to 38: escape total and read parse start
===================================================

Two faults of the A0 RTL were mended in one change (commit a2ea533), and the
layout was built again from it. A1 carries both mends through its patches,
which apply unchanged.

1 Faults and mends
==================

The code builder loads the escape total with c(63) before its count pass,
and the pass added every bin with a count of 1 to 7 as a moved bin, bin 63
too. Whenever c(63) was 1 to 7 the total was c(63) too large, and L(63)
and the size register followed it. Bin 63 now adds nothing in the pass.

The stream parse saw a queued coded block's first row only in its idle
state and took step 0 one cycle later, so it started the block two steps
behind the decoder. When the first steps take more than eight words, the
sign-mantissa words of step 2 reached the output stage a cycle late, and
the block came 129 cycles after the one before. The parse now takes step 0
in the cycle that shows the first row, with the new block's offset and tag.
The cycle model takes the first step in the same cycle.

2 Tests
=======

``make unit`` runs the write path unit bench on the escape_total vectors and
``ece_rd_rate_tb`` on the queued_rate vectors (tb/unit/README.rst). Both
were run on the RTL before the mend (commit 61671cf) and after it, for
each stepping, with the A1 copy and vectors made as ``make a1_sources``
makes them.

=========== ======================== ======================================
RTL         escape_total             queued_rate
=========== ======================== ======================================
mended A0   BENCH PASS, 14 coded     128 128 128 128 in every group,
                                     BENCH PASS
mended A1   BENCH PASS, 12 coded,    128 128 128 128 in every group,
            2 raw                    BENCH PASS
61671cf A0  BENCH FAIL, 1,249 beats  128 128 128 129 in every group, one
            differ                   idle fab_rd cycle in the fourth
                                     block, BENCH FAIL
61671cf A1  BENCH FAIL, 1,273 beats  as in 61671cf A0, BENCH FAIL
            differ
=========== ======================== ======================================

On the old RTL the first block's table beat carries L(63) = 7 in place of 8
(top word 0x71000000), and the block of register 14,436 carries 3 in place
of 4. In A1 the old RTL codes that block, which must be raw, and stores the
two blocks of register 14,336 raw. Run one block at a time, the old RTL
fails 10 of the 14 escape_total blocks in A0 and 12 in A1. In further runs
of the first queued_rate group with its fourth block changed, the old RTL
lost a cycle whenever 9 or more lanes took a word after step 0 or after
step 1 of that block, and not with 8 lanes after each.

No block with c(63) from 1 to 7 reaches a size register above 15,989, so
the A0 raw-or-coded decision never depended on the fault.

The top testbench passed its 12 runs on the mended RTL with the same cycle
figures as before (sign-off bench group, 16 of 16 items). ``make
model_compare`` found the first fab_rd beat of all 118 read blocks of the
workload run in the cycle that the mended model gives, and the model before
the mend gives the same 118 cycles. The model's own figures that moved are
in the block specification, section 12.

3 Layout of the mended RTL at the old clock settings (run 35)
=============================================================

Run 35 is ``make routed handoff`` in the working tree at commit bc9c533.
Its timing closed as before and the A1 edit replayed on it with 47 spare
cells (14 and 30 spare gates, three spare flops) and 107 nets to route
(goal at most 108). ``make check_power`` failed::

   FAIL  full_load          standard cells at full load 82.177 mW (limit 74.7 mW)
   PASS  leakage            standard-cell leakage at full load 1.383 mW (limit 1.737 mW)
   PASS  idle_ratio         idle 4.882 mW / full load 82.177 mW = 5.94% (limits 15% and 6.384 mW)

The clock network read 26.16 mW against 17.52 mW in run 32, with sequential
and combinational power as before (22.39 and 33.63 mW). The tree builder had
made 1,138 buffers on clk and 155 on reg_clk, against 642 in all in run 32,
although the clock gates and registers were the same.

4 Cause and fix (runs 36 and 37)
================================

``make cts_trial`` on run 35's placement counts the buffers of a trial tree
and those below each clock gate. A copy of the trial also counted the slew
at every register clock pin at the typical corner with placement
parasitics, which is where sign-off's bar of 60 ps stands.

============ =========== =============== ================== ==============
Slew aim     Buffers     Below gates     DC clock gates     Register slew,
(slow)                                                      TT
============ =========== =============== ================== ==============
60 ps        1,293       1,037 below 85  1,808 of 2,220     32.2 ps
70 ps        797         630 below 39    259                39.3 ps
75 ps        723         560 below 36    257                42.5 ps
============ =========== =============== ================== ==============

The skew bound played no part (60 ps of bound gave the same 1,293). At an
aim of 60 ps at the slow corner the builder sized most gates up to the DC
cells, whose clock pin loads the tree with 5.7 fF against 2.1 fF, and
buffered the leaves of 85 gates whose registers spread over 80 to 140 um of
a lane column. The register clock pins then read 32 ps at the typical
corner, far under the bar.

Run 37 is the flow from run 35's placement with each of the two higher aims
(``make routed`` and ``make check_power`` in copies of the checkout).

=================================== ============ ============ ============
Figure                              60 ps (35)   70 ps        75 ps
=================================== ============ ============ ============
clock buffers, clk and reg_clk      1,293        797          723
hold cells after the tree           3,586        3,452        3,005
setup after the routed ECO, SS      +13.7 ps     +14.1 ps     +14.1 ps
setup after recovery, SS            +8.9 ps     not read     not read
leakage at SS after recovery        1.410 mW     not read     not read
full load, check_power              82.18 mW    73.86 mW     73.67 mW
leakage, check_power                1.383 mW    1.263 mW     1.285 mW
idle, check_power                   4.88 mW     4.72 mW      4.72 mW
=================================== ============ ============ ============

The flow now aims the tree at 70 ps (commit 48a8813), which gives most of
the gain and more room under the typical-corner bar than 75 ps. The size of
the tree still follows the placement draw, as section 3.6 of the power
recovery record says, and this aim is not shown to hold it on every
placement.

5 Stopped runs
==============

A ``make signoff SIGNOFF_FLAGS=--release`` of commit 61671cf, started for
release 1.1 before the faults were known, was stopped during its A0 sign-off
run, because release 1.1 without the mends would not be handed over. A
second one, of commit bc9c533, was stopped in its flow once run 35 had shown
that its check_power would fail.
