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
setup after recovery, SS            +8.9 ps      +9.0 ps      not read
leakage at SS after recovery        1.410 mW     1.285 mW     not read
full load, check_power              82.18 mW     73.86 mW     73.67 mW
leakage, check_power                1.383 mW     1.263 mW     1.285 mW
idle, check_power                   4.88 mW      4.72 mW      4.72 mW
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

6 Release run (run 38)
======================

Run 38 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 48a8813 with an empty HOME and only the system's PATH, started at
22:15:49. Its final DEF equals that of the 70 ps flow of run 37 byte for
byte (MD5 e4fa10a2...). The A1 edit took 14 and 30 spare gates and three
spare flops and routed 107 nets. Every own check passed and each run on a
faulty input failed as intended, as did ``make unit`` and ``make
model_compare_bad``.

.. code-block:: text

   PASS  slvt_share  7.41 % SLVT, limit 25 %
   PASS  utilization          62.5 % of the core: cells 17043, macros 10968, halos 3080 um2 (target 62 %)
   PASS  scan_chains          28208 scan flops, lengths 1737 ... 415, 0 faults
   PASS  spare_share      2.59 % of the cell area, at least 2.0 %
   PASS  squares          0 of 88 squares of logic lack a spare type
   SCAN SHIFT PASS build/scan/run
   FOURSTATE PASS build/fourstate_netlist/reset_both_3.log
   PASS  full_load          standard cells at full load 73.857 mW (limit 74.7 mW)
   PASS  leakage            standard-cell leakage at full load 1.263 mW (limit 1.737 mW)
   PASS  idle_ratio         idle 4.720 mW / full load 73.857 mW = 6.39% (limits 15% and 6.384 mW)
   COMPARE PASS: 118 read blocks, first fab_rd beat in the same cycle
   equiv: build/flow/milos_ece_final.v equals the RTL

The A0 sign-off run with the release bars ended at 01:04 with SIGNOFF PASS.

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --release --out build/signoff/milos_ece
   PASS  power        4 of 4 items passed, 2402 s
   PASS  slack        36 of 36 items passed, 2439 s
   PASS  mutants      2 of 2 items passed, 3244 s
   PASS  clocks       16 of 16 items passed, 7214 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its goals read ``cell_power_mw 44.799 (at most 45.1)``, the clock slew at
the register clock pins 47.842 ps at TT (at most 60), and setup +8.5 ps at
SS. Coverage leaves two new lines of the parse uncovered
(rtl/ece_dec_refill.sv, lines 315 and 316): a coded block whose stream ends
in its first step, which no block of 76 beats or more can give.

Stepping A1 then passed its patched bench and unit runs, the layer compare
and its run on a moved cell, the spare-cell map and the proof of its netlist:

.. code-block:: text

   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different
   spare_map: 3822 spare cells, 47 used, 3685 free
   equiv: build/a1_layout/milos_ece_final.v equals the RTL

A1's whole sign-off run with the release bars started at 01:04. By 02:03 it
had passed 23 groups, and at 03:06, when these records were written, its
clocks, routing, goals and record groups were still running, as A0's clock
group had taken 120 minutes. Its verdict is not known here, and its slack,
hold and goal figures were not read.

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --release -D a0_dir=build/flow -D a1_layout=build/a1_layout --out build/signoff/milos_ece_a1
   PASS  frozen       4 of 4 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  slack        36 of 36 items passed, 2663 s
   PASS  power        4 of 4 items passed, 2972 s
   PASS  ir           2 of 2 items passed, 3522 s

Run 38 therefore did not sign off release 1.1. Run 39, the same make
signoff from a clean clone of the records' commit, ran to its end and gave
SIGNOFF PASS on both steppings (Runs 39 and 40: release 1.1 from a clean
clone).

