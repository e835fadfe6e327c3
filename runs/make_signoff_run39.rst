.. ==========================================================================
.. make_signoff_run39.rst  Release 1.1 build of both steppings, clean clone
.. ==========================================================================

=====================================================
Runs 39 and 40: release 1.1 from a clean clone
=====================================================

Run 39 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 2f8d77d, with an empty HOME and only the system's PATH, started at
04:00:47. Commit 2f8d77d differs from release 1.1 (commit 48a8813) only in
the README, the specification's text, the layout picture and the run
records, so the run rebuilt release 1.1 from its committed files. It ran
alone on the machine, except for the release 1.0 build of run 40 during its
first 9 minutes.

1 Rebuilt layout and own checks
===============================

The final DEF of A0 was written at 04:09:01 and equals that of run 38 byte
for byte (MD5 e4fa10a2...). The A1 edit again took 14 and 30 spare gates
and three spare flops and routed 107 nets. Every own check passed, each run
on a faulty input failed as intended, and so did ``make unit``, ``make
model_compare_bad``, both equivalence proofs and the four-state run of the
final netlist, with the same figures as run 38.

.. code-block:: text

   PASS  slvt_share  7.41 % SLVT, limit 25 %
   PASS  utilization          62.5 % of the core: cells 17043, macros 10968, halos 3080 um2 (target 62 %)
   PASS  spare_share      2.59 % of the cell area, at least 2.0 %
   PASS  full_load          standard cells at full load 73.857 mW (limit 74.7 mW)
   PASS  leakage            standard-cell leakage at full load 1.263 mW (limit 1.737 mW)
   PASS  idle_ratio         idle 4.720 mW / full load 73.857 mW = 6.39% (limits 15% and 6.384 mW)
   COMPARE PASS: 118 read blocks, first fab_rd beat in the same cycle
   equiv: build/flow/milos_ece_final.v equals the RTL
   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different
   spare_map: 3822 spare cells, 47 used, 3685 free
   equiv: build/a1_layout/milos_ece_final.v equals the RTL

2 A0 sign-off run
=================

A0's whole sign-off run with the release bars ran from 04:34:54 to
06:39:48 and gave SIGNOFF PASS, with 29 groups passing and its figures
compared with runs/signoff.csv.

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --release --out build/signoff/milos_ece
   PASS  slack        36 of 36 items passed, 2407 s
   PASS  power        4 of 4 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2889 s
   PASS  ir           2 of 2 items passed, 2952 s
   PASS  clocks       16 of 16 items passed, 7080 s
   PASS  routing      5 of 5 items passed, 7494 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 38's: setup +8.5 ps and hold +24.7 ps at SS, hold
+7.2 ps at FF, shift setup +488.6 ps at SS, port registers within 16.5 ps of
the mean, clock slew 47.8 ps at TT, IR drop 2.28% on VDD and 2.65% on VSS, cell_power_mw
44.80 and cell area 21,295 um2. The register clock's worst setup path at SS
in the func mode runs from reg_addr[2], with its 1.8 ns budget, to the
reg_rdata[23] register, at +1,355.6 ps, and its worst hold path at SS, from
a spare flop to the register reset, is +28.3 ps.

.. code-block:: text

   Startpoint: reg_addr[2] (input port clocked by reg_clk)
   Endpoint: u_control.u_reg_access.reg_rdata[23]$_DFFE_PP_
                                           1.3556   slack (MET)

3 A1 sign-off run
=================

A1's sources, bench, synthesis, metal-only ECO and views were rebuilt after
A0's sign-off run, and its patched bench (twelve runs), the A1 unit runs and
the proof of its netlist passed again. Its whole sign-off run with the
release bars ended at 08:44:30 with SIGNOFF PASS, 30 groups passing and its
figures compared with runs/signoff.csv. The whole make signoff took 284:28
and ended with exit 0.

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --release -D a0_dir=build/flow -D a1_layout=build/a1_layout --out build/signoff/milos_ece_a1
   PASS  frozen       4 of 4 items passed, 790 s
   PASS  slack        36 of 36 items passed, 2270 s
   PASS  power        4 of 4 items passed, 2835 s
   PASS  mutants      2 of 2 items passed, 3033 s
   PASS  ir           2 of 2 items passed, 3269 s
   PASS  clocks       16 of 16 items passed, 6645 s
   PASS  routing      5 of 5 items passed, 7011 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS milos_ece_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table gives A1's figures beside A0's, both from the sign-off command's
report of this run.

================================ ==================== ====================
Figure                           A0                   A1
================================ ==================== ====================
setup, func, SS                  +8.5 ps              +8.5 ps
hold, func, SS                   +24.7 ps             +24.8 ps
hold, func and shift, FF         +7.2 ps              +6.4 ps
setup, shift, SS                 +488.6 ps            +476.3 ps
register clock setup, SS         +1,355.6 ps          +1,355.2 ps
register clock hold, SS          +28.3 ps             +28.5 ps
port registers at the mean       16.5 ps              16.4 ps
clock-pin slew, TT               47.8 ps              47.8 ps
static IR drop, VDD and VSS      2.28%, 2.65%         2.27%, 2.64%
mutants, all and control         29 of 30, 17 of 20   29 of 30, 17 of 20
lines and branches covered       99.51%, 99.27%       99.51%, 99.27%
spare gates, threshold and word  not applicable       14 and 30 (at most 30)
status
nets rerouted                    not applicable       107 (at most 108)
cells added, removed, moved or   not applicable       0
resized
================================ ==================== ====================

A1's worst hold path at FF runs between two spare flops of the clk chains
(spare_2_9_1_flop_clk to the scan input of spare_2_9_2_flop_clk), at +6.4 ps
after the 8 ps uncertainty. The surviving mutants are 22, 92, 93 and 99 in
both steppings. The register clock figures are the worst reg_clk path group
entries of the func mode's SS setup and hold reports.

4 Abstract against release 1.0 (run 40)
=======================================

Run 40 is ``make handoff_views`` on a clean clone of commit f83a870
(release 1.0), with an empty HOME, from 04:12 for 8:17, beside the first
stages of run 39. The compare of its abstract with run 39's (``python3
flow/compare_lef.py``, as ``make lef_compare`` runs it) found them equal.

.. code-block:: text

   reference .../f83a870/build/flow/handoff/milos_ece.lef: size 186.354 x 277.56 um, 1153 pins, 1195 shapes on M4 M5 M8 M9
   candidate build/flow/handoff/milos_ece.lef: size 186.354 x 277.56 um, 1153 pins
   compare_lef: size, pin names, directions, uses, layers and shapes are equal

The two files differ in their obstructions, which follow each build's
routing. The compare does not read obstructions, and the Liberty models
were not compared.
