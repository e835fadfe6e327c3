.. ==========================================================================
.. make_signoff_run33.rst  Release build of 1.1 from a clean clone
.. ==========================================================================

==============================================
Run 33: make signoff of release 1.1
==============================================

Run 33 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit e43b9cd, with an empty HOME and only the system's PATH, started at
07:58:50. It rebuilt everything from the committed files: synthesis, the A0
layout to GDS, the A1 sources, bench, synthesis and metal-only ECO to GDS,
the views of both steppings, the own checks with their faulty inputs, both
equivalence proofs, the four-state run of the final netlist, and the whole
sign-off run of each stepping with the release bars, with the figures
compared with runs/signoff.csv. A0 gave SIGNOFF PASS. A1 gave SIGNOFF FAIL on one
goal, with its 29 other groups passing, and make ended with exit 2 at
11:58:48, after 240 minutes.

1 Rebuilt layout
================

The final DEF of A0 equals, byte for byte, that of run 32 built in the
working tree (MD5 df47a98e...). The layout, the A1 ECO with both sets of
views and the first own checks were done 12 minutes after the start.

2 Own checks
============

Every own check passed, and each run on a faulty input failed as intended.

.. code-block:: text

   PASS  slvt_share  7.99 % SLVT, limit 25 %
   PASS  outline              core 182.03 x 273.24 um, height over width 1.501 (target 1.50)
   PASS  utilization          62.8 % of the core: cells 17182, macros 10968, halos 3080 um2 (target 62 %)
   PASS  scan_chains          28208 scan flops, lengths 1737 ... 415, 0 faults
   PASS  spare_share      2.58 % of the cell area, at least 2.0 %
   PASS  squares          0 of 88 squares of logic lack a spare type
   SCAN SHIFT PASS build/scan/run
   FOURSTATE PASS build/fourstate_netlist/reset_both_3.log
   PASS  full_load          standard cells at full load 73.793 mW (limit 74.7 mW)
   PASS  leakage            standard-cell leakage at full load 1.349 mW (limit 1.737 mW)
   PASS  idle_ratio         idle 5.131 mW / full load 73.793 mW = 6.95% (limits 15% and 6.384 mW)
   equiv: build/flow/milos_ece_final.v equals the RTL
   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different
   spare_map: 3822 spare cells, 47 used, 3685 free
   equiv: build/a1_layout/milos_ece_final.v equals the RTL

The clock summary of the final layout gave a skew over registers of 51.1 ps
on clk and 20.1 ps on reg_clk at the slow corner, from 30,054 and 426 sinks,
with 642 and 142 buffers. The A1 bench passed all its runs and the unit
bench, and the proof of the A1 netlist against the patched RTL gave
EQUIVALENT.

One step was not left to run alone. The four-state run of the broken
netlist (``make fourstate_netlist_bad``) starts three seeds side by side.
Seeds 1 and 2 ended in 8 minutes with BENCH FAIL; seed 3 had written its
unknown-output errors by 8 ns of simulated time and then ran 27 minutes on
one core without a further line. It was stopped by hand at 08:38:56, its log already held the errors that
the target requires, and the target passed. Run alone afterwards on the
same netlist, seed 3 ended in 13 minutes with BENCH FAIL. Since commit
9365a3c every simulation ends within 1,800 s of wall time and fails if it
has not ended by then, so such a run no longer holds the build.

3 Sign-off runs
===============

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --release --out build/signoff/milos_ece
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  power        4 of 4 items passed, 1900 s
   PASS  slack        36 of 36 items passed, 2127 s
   PASS  gatesim      24 of 24 items passed, 2196 s
   PASS  rtl          7 of 7 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 2230 s
   PASS  ir           2 of 2 items passed, 2274 s
   PASS  mutants      2 of 2 items passed, 2321 s
   PASS  clocks       16 of 16 items passed, 5634 s
   PASS  routing      5 of 5 items passed, 5961 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --release -D a0_dir=build/flow -D a1_layout=build/a1_layout --out build/signoff/milos_ece_a1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  frozen       4 of 4 items passed, 683 s
   PASS  power        4 of 4 items passed, 1953 s
   PASS  slack        36 of 36 items passed, 2012 s
   PASS  mutants      2 of 2 items passed, 2388 s
   PASS  rtl          7 of 7 items passed, 2447 s
   PASS  clocks       16 of 16 items passed, 5256 s
   PASS  routing      5 of 5 items passed, 5702 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail nets_rerouted: 109 (at most 108)
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF FAIL milos_ece_a1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The goal counts the nets that the edit reroutes (a1_nets.rpt), 108 being
the sum of release 1.0's 33 and 75. On this layout the threshold change
touched 32 and the word count change 77. The word count change's existing
nets were as many as in release 1.0 (39 besides the tie nets), but its spare
gates came from eight squares against six, and each square adds its tie net
to the count. The edit now counts a spare 10 um farther when its square's
tie net is not yet touched (commit b5386bd), and on the same A0 layout it
reroutes 106 nets (32 and 74). In run 34, A1's sign-off frozen, slack, equiv
and goals groups on that edit (``signoff run signoff/milos_ece_a1.toml
--only frozen,goals,slack,equiv``) passed every item they could judge::

   pass 106 (at most 108) nets_rerouted
   pass 14 (at most 30) spare_gates_threshold
   pass 30 (at most 30) spare_gates_word_status
   pass 0 (at most 0) cells_added, cells_removed, cells_moved, cells_resized
   figures: setup_slack_ns=0.009348 hold_slack_ns=0.006139

The goals on bench and die figures ended in error there, because their
groups were left out of that run. ``make a1_compare`` found none of the 19
layers below V1 changed, and ``make equiv_a1`` proved the A1 netlist equal
to the patched RTL. The whole release run of A1 on this edit is not made.

The excerpts keep some of the groups that passed. The mutant check of A0
passed with survivors 22, 92, 93 and 99 (29 of 30 and 17 of 20 caught).

================================ ==================== ====================
Figure                           A0                   A1
================================ ==================== ====================
setup, func, SS                  +9.3 ps              +9.3 ps
hold, func, FF / SS              +6.6 ps / +22.1 ps   +6.6 ps / +22.1 ps
hold, shift, FF                  +6.6 ps              +6.1 ps
setup, shift, SS                 +496.9 ps            +483.9 ps
port registers from the mean     18.2 ps              18.8 ps
clock-pin slew, TT               44.9 ps              44.9 ps
static drop, VDD / VSS           2.27% / 2.65%        2.27% / 2.65%
power_mw, macro_power_mw         293.80, 249.05 mW    291.35, 249.03 mW
mutants, all / control           29 of 30, 17 of 20   29 of 30, 17 of 20
spare gates, nets rerouted       -                    14 and 30, 109
================================ ==================== ====================

4 Not measured
==============

The A0 sign-off run took 99 minutes (08:38 to 10:18) and the A1 run 95,
each alone on the machine but for a clean-clone CI run that started beside
A1's at 10:25 and was stopped at 10:34, when the machine's free memory fell
under 2.5 GB. The CI time of this commit alone is not measured.
