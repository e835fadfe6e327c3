.. ==========================================================================
.. signoff_run12.rst  Run 12, the whole sign-off run of A0
.. ==========================================================================

=========================================
Run 12: the whole sign-off run of A0
=========================================

Run 12 is one whole run of the sign-off command on the layout of run 11, at
commit 8271af2. The flow found every stage of that commit built (make synth
routed had nothing to do), so the layout is the one that the committed files
rebuild. The run was started alone on the machine, with eight jobs and
--record, and took 91 minutes.

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --record --out build/signoff/run12

1 Verdict
=========

Every group passed, and the run ended with the verdict below. The groups
that a block of this kind has no use for are not applicable (no frozen
database, no antenna rules in the kit, no rebuilt view, one level, no
[[fault]] entry), and the record group wrote the figures rather than compare
them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  crossings    6 of 6 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 867 s
   PASS  grid         7 of 7 items passed, 1410 s
   PASS  electrical   13 of 13 items passed, 1818 s
   PASS  parasitics   3 of 3 items passed, 1822 s
   PASS  slack        36 of 36 items passed, 1830 s
   PASS  corners      11 of 11 items passed, 1830 s
   PASS  rtl          7 of 7 items passed, 1966 s
   PASS  power        4 of 4 items passed, 2057 s
   PASS  macros       11 of 11 items passed, 2090 s
   PASS  ir           2 of 2 items passed, 2498 s
   PASS  gatesim      24 of 24 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 2556 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  exceptions   3 of 3 items passed, 5339 s
   PASS  clocks       16 of 16 items passed, 5340 s
   PASS  constrained  19 of 19 items passed, 5340 s
   PASS  sdc          23 of 23 items passed, 5341 s
   PASS  routing      5 of 5 items passed, 5457 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milos_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote equal those that the --only runs of run 11 had
recorded, so runs/signoff.csv did not change.

2 Figures
=========

The main figures of the run are listed below against their limits.

================================ ==================== =====================
Figure                           Run 12               Limit
================================ ==================== =====================
setup, func, SS                  +20.6 ps             0
hold, func, FF / SS              +7.6 ps / +25.5 ps   0
setup and hold, shift, SS / FF   +512.8 ps, +7.6 ps   0
port registers from the mean     23.8 ps (clk, SS)    34 ps
clock-pin slew, TT               44.5 ps              60 ps
clock skew at registers          48.5 ps              not a limit
static drop, VDD / VSS           2.29% / 2.66%        3%
mutants, all / control           27 of 30, 17 of 20   26, 14
coverage, lines / branches       99.62% / 99.37%      90%
router and deck violations       0 / 0                0
die area                         51,724.4 um2         51,700 to 51,750
write and read cycles a block    128.00 / 128.00      128
================================ ==================== =====================

The deck ran on 107 of the die's 532 windows, as the drc group samples them,
and its 136,191 markers in the 15 rules that stock blocks break too are not
judged. The rtl group proved 27,534 of 27,698 register next states, and 164
compare points rest on 64 random runs of 20,000 cycles. Paths through the
SRAM macros, and the power and drop figures, are estimates because the
macros have a typical view only.

3 What changed since
====================

The testbench gained two additions after this run, and neither touches the
RTL, constraints or layout. The workload run now measures raw and typical
blocks in turn (129.22 cycles a block to read, outside the rate condition
and not judged, runs/read_throughput.rst), and it holds tready low on both
idle directions, which catches mutants 5, 7 and 100 of this draw. The groups
that run the testbench (design, bench, coverage, mutants, gatesim) were run
again on that commit and are recorded in section 4.

4 Testbench groups on the later commit
======================================

The groups that run the testbench were run again with --record on commit
0313ac1, which holds the two additions, and so were power and ir, because
the power group takes its activity from the whole workload run. Both runs
passed. The new checks catch mutants 5, 7 and 100, which left a root clock
gate open on an idle direction.

.. code-block:: text

   signoff run signoff/milos_ece.toml --only design,bench,coverage,mutants,gatesim -j 4 --record
   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 1856 s
   PASS  mutants      2 of 2 items passed, 2004 s

   signoff run signoff/milos_ece.toml --only power,ir -j 4 --record
   PASS  power        4 of 4 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1498 s

The figures that changed are listed below.

================================ ==================== =====================
Figure                           Run 12               Commit 0313ac1
================================ ==================== =====================
mutants, all / control           27 of 30, 17 of 20   29 of 30, 18 of 20
coverage, lines / branches       99.62% / 99.37%      99.62% / 99.37%
alternating blocks, write / read not measured         128.00 / 129.22
workload power, SS               299.3 mW             299.2 mW
static drop, VDD / VSS           2.29% / 2.66%        2.29% / 2.66%
================================ ==================== =====================

The survivors left are 22 (the gate hold count after a core reset), 92 (a
reader flag set a cycle late after a raw block) and 93 (the builder's wait
on a stale encoder stage), none of which changes what a port shows. The
testbench notes (Milos-ECE testbench, section 6) give the reasons. A second
draw (--seed 2) on the same commit caught 26 of 30 and 20 of 20.

The own checks of make signoff (make -j 4 own_checks equiv
fourstate_netlist fourstate_netlist_bad) were run on the same commit and
the same layout, and every one passed, each with its faulty input failing.

================================ ==================== =====================
Own check                        Figure               Limit
================================ ==================== =====================
idle power, SS, extracted        7.69% of full load   15%
SLVT share                       15.85% of instances  25%
spare cells                      2.58%, 88 of 88      2%, every square
                                 squares
utilization, placed              62.5%                62%
outline, height over width       1.501                1.50
scan shift                       17 chains pass       every chain
four-state reset, RTL / netlist  3 seeds each pass    no unknown output
equivalence, final netlist       EQUIVALENT           proved
================================ ==================== =====================

5 Release run
=============

Run 14 is a whole run with the release bars (--release, nothing may be
open) on commit 8e9c131, which holds the testbench additions and the figures
of runs 12, 12b and 13 in runs/signoff.csv. It was started without --record,
so the record group compared the run's figures with that file. Every group
passed in 76 minutes.

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --release --out build/signoff/release_a0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  crossings    6 of 6 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  grid         7 of 7 items passed, 746 s
   PASS  macros       11 of 11 items passed, 1413 s
   PASS  rtl          7 of 7 items passed, 1600 s
   PASS  parasitics   3 of 3 items passed, 1712 s
   PASS  electrical   13 of 13 items passed, 1712 s
   PASS  power        4 of 4 items passed, 1717 s
   PASS  slack        36 of 36 items passed, 1718 s
   PASS  corners      11 of 11 items passed, 1718 s
   PASS  gatesim      24 of 24 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 1945 s
   PASS  ir           2 of 2 items passed, 2026 s
   PASS  mutants      2 of 2 items passed, 2060 s
   PASS  exceptions   3 of 3 items passed, 4114 s
   PASS  clocks       16 of 16 items passed, 4114 s
   PASS  constrained  19 of 19 items passed, 4114 s
   PASS  sdc          23 of 23 items passed, 4115 s
   PASS  routing      5 of 5 items passed, 4461 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of runs 12 and 12b: setup +20.6 ps at SS, hold
+7.6 ps at FF, port registers 23.8 ps from the mean, clock-pin slew 44.5 ps,
drop 2.66% on VSS, mutants 29 of 30 and 18 of 20.

A release run of A1 was started one minute after it, with six jobs. Its main
process reached 12.9 GB beside this run's, and the kernel's out-of-memory
killer ended it in its first ten minutes. It was made again alone as run
15, which passed (Stepping A1 ECO on the final A0 database, section 6).
