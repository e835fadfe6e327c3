.. ==========================================================================
.. a1_eco.rst  Stepping A1 ECO on the final A0 database
.. ==========================================================================

==========================================
Stepping A1 ECO on the final A0 database
==========================================

Both A1 changes were made with ``make a1_eco`` on the routed A0 database of
run 11 (``A0_DIR`` set to a saved copy of run 11's ``build/flow``), then
checked with ``make a1_compare a1_compare_bad a1_spare_map a1_bench equiv_a1
equiv_a1_bad`` and the A1 sign-off configuration, in three sign-off runs of
two jobs each. The hints of the proof came from ``build/a1_syn``, the
synthesis of the patched RTL. The raw-or-coded limit edit is the one of
section 15.1 of the block specification, and the word count edit that of
section 15.2. An earlier pass on run 9 is kept in the before-and-after table.

1 Edit
======

The scripts found every net that they query on the run 11 database, and the
edit took the same spares as on run 9. Two of the 75 nets of the word count
edit differ from run 9 (a clock leaf and the output of one repeater of A0).
The spares used and the nets routed per change are given below.

================== ============ ============ ============
Change             Spare gates  Spare flops  Nets routed
================== ============ ============ ============
raw-or-coded limit 14           0            33
word count error   30           3            75
================== ============ ============ ============

Both changes stay within the bound of 30 spare gates, which the ECO script
enforces. The router left no violation (``a1_route_drc.rpt`` is empty). The
spare map counts 3,822 spare cells, 47 of them used. The layer compare gave
the first line below, and its bad input (one cell moved by a site) gave the
second.

.. code-block:: text

   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different

The ECO now writes ``a1_registers.rpt``, which names the RTL register that
each spare flop holds, and ``a1_signoff.toml``, which the sign-off
configuration includes. The include holds the spare gate count of each
change and the crossing entry of the spare flop that holds the held word
count error (``spare_1_8_2_flop_clk`` on this database), so no spare name
is copied into the configuration by hand. The goals are named
``spare_gates_threshold`` and ``spare_gates_word_status`` after the changes.

The spare map (``spare_map.txt``) stays a make output of the layout and is
not committed.

2 Proof
=======

On run 9, ``make equiv_a1`` ended with no answer, and so did a second try
with the hints of the patched RTL, which was stopped after 480 s with read
data bit 2 open.

.. code-block:: text

   diagnosis: 47870 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1708 s; no-proof no relation between the registers was found

2.1 Cause
---------

The same job on the final A0 netlist against the A0 RTL, with the hints of
the same synthesis, was proved in 86 s, so the job itself was sound. Note
that ``make equiv`` had to be repaired first. The module proofs of the
frozen RTL had redefined the variable that holds the RTL file list, so the
reference step was handed a command line in place of the files. The A1
target set the list itself and did not see this.

The A1 failure had two parts. The A0 hints describe a synthesis of the A0
RTL, whose stages differ from the patched reference at the edited points.
The three spare flops of the word count edit carry spare names, which no
hint links to the registers that they hold, so the checker had to find a
relation for them by search alone.

2.2 Fix
-------

The proof now takes the hints of the patched RTL's synthesis by default,
and the netlist copy gives each spare flop the synthesis instance name of
its register, from ``a1_registers.rpt`` and the register list of the hints.
The names only guide the search, since the job keeps its registers free.
The A1 netlist of run 11 was then proved.

.. code-block:: text

   renamed spare_1_8_2_flop_clk to u_control.u_status_source.held_words_error$_DFFE_PP_
   renamed spare_1_9_0_flop_reg_clk to u_control.u_reg_file.words_error$_DFF_P_
   renamed spare_2_6_0_flop_clk to u_control.u_status_source.words_pending$_DFF_P_
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset,
   with registers free (not paired one to one) ...
   "resources":{"wall_s":84.3, ... "peak_rss_mb":4082, ...}

``make equiv_a1_bad`` runs the same job on a copy in which pin B of the
edit's OAI21 at read data bit 2 is moved from the other read sources to the
edit's STATUS data select. It ended as NOT-EQUIVALENT at ``reg_rdata[2]``
after 478 s. A first fault deep in the word count compare (the bit 3 input
of the bit 2 and 3 gate moved to bit 2) ended with no answer after 1,664 s,
because its difference needs a whole coded block to reach a port. The proof
fails that copy as well, but names no difference.

3 A1 bench
==========

``make a1_bench`` ran the twelve runs of the patched design description and
the register port unit bench from the project root. All passed.

4 Sign-off groups
=================

The groups were first run on the A1 layout of run 11 in three runs with
``-j 2`` (lock, design, bench, frozen, structure, crossings, equiv, rtl,
slack, electrical, routing, parasitics and corners, all passing). A whole
run followed (run 13), alone but for the testbench groups of A0, with eight
jobs and --record, at commit 89dfb76. That commit also removed from the A1
configuration the two [[mutants.keep]] entries and the [[retimed]] entry,
which A0's configuration had dropped once the builder, the ingest and the
emitter were rewritten after the freeze. A first whole run with those stale
entries was stopped after 40 minutes for that reason, and an earlier one
was ended by the out-of-memory killer beside the whole A0 run.

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --record -D a0_dir=build/flow -D a1_layout=build/a1_layout
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  design       14 of 14 items passed, 289 s
   PASS  crossings    7 of 7 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  frozen       4 of 4 items passed, 590 s
   PASS  lvs          7 of 7 items passed, 1436 s
   PASS  placement    4 of 4 items passed, 1470 s
   PASS  macros       11 of 11 items passed, 1579 s
   PASS  parasitics   3 of 3 items passed, 1607 s
   PASS  electrical   13 of 13 items passed, 1607 s
   PASS  slack        36 of 36 items passed, 1615 s
   PASS  corners      11 of 11 items passed, 1615 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  gatesim      24 of 24 items passed, 2115 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  power        4 of 4 items passed, 2511 s
   PASS  ir           2 of 2 items passed, 2717 s
   PASS  exceptions   3 of 3 items passed, 4382 s
   PASS  constrained  19 of 19 items passed, 4382 s
   PASS  clocks       16 of 16 items passed, 4382 s
   PASS  sdc          23 of 23 items passed, 4383 s
   PASS  routing      5 of 5 items passed, 4675 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       39 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS milos_ece_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures are these.

================================ ==================== =====================
Figure                           A1, run 13           Limit
================================ ==================== =====================
setup, func, SS                  +20.6 ps             0
hold, func, FF / SS              +0.9 ps / +12.0 ps   0
setup, shift, SS                 +506.0 ps            0
port registers from the mean     23.8 ps (clk, SS)    34 ps
clock-pin slew, TT               44.5 ps              60 ps
static drop, VDD / VSS           2.29% / 2.65%        3%
mutants, all / control           29 of 30, 18 of 20   26, 14
coverage, lines / branches       99.63% / 99.37%      90%
router and deck violations       0 / 0                0
cells added, removed, moved,     0, 0, 0, 0           0
resized
nets rerouted                    108                  108
spare gates, limit / word count  14 / 30              30 each
write and read cycles a block    128.00 / 128.00      128
================================ ==================== =====================

The survivors are 22, 92 and 93, the same three as in A0's draw. The A1
views were written again for run 11 by ``make a1_handoff``, and the proof
of the A1 netlist (``make equiv_a1``) gave EQUIVALENT in 84 s before the whole
run. The layer compare found 0 of 19 layers below V1 different, and 14
of 19 on the copy with one cell moved by a site.

5 Before and after
==================

The A1 layouts of both passes are compared below.

=============================== ============ ============
Figure                          A1 on run 9  A1 on run 11
=============================== ============ ============
cells added, removed, moved     0            0
cells resized                   0            0
spare gates used                44           44
spare flops used                3            3
nets rerouted                   108          108
layers below V1 that differ     0            0
A1 bench runs passed            12 of 12     12 of 12
proof of the A1 netlist         no answer    EQUIVALENT, 84 s
sign-off groups that reported   8 of 12      every group, SIGNOFF PASS
=============================== ============ ============

6 Release run
=============

Run 15 is a whole run of A1 with the release bars (--release, nothing may be
open), alone on the machine, on commit 4f4bd77. That commit differs from
8e9c131, the commit of A0's release run 14, in documents only. It was started
without --record, so the record group compared its figures with the A1 rows
that run 13 wrote into runs/signoff.csv. Every group passed in 82 minutes.

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --release -D a0_dir=build/flow -D a1_layout=build/a1_layout --out build/signoff/release_a1
   PASS  frozen       4 of 4 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 1315 s
   PASS  slack        36 of 36 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1990 s
   PASS  gatesim      24 of 24 items passed, 2066 s
   PASS  clocks       16 of 16 items passed, 4594 s
   PASS  sdc          23 of 23 items passed, 4595 s
   PASS  routing      5 of 5 items passed, 4943 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS milos_ece_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt keeps ten of the 30 groups that passed. Its figures equal those
of run 13: setup +20.6 ps at SS, hold +0.9 ps at FF and +12.0 ps at SS,
shift setup +506.0 ps, port registers 23.8 ps from the mean, clock-pin slew
44.5 ps, drop 2.65% on VSS, mutants 29 of 30 and 18 of 20 with survivors
22, 92 and 93, spare gates 14 and 30.

7 Open
======

Hold at FF is +0.9 ps on A1 against +7.6 ps on A0. The worst path runs from
spare_1_8_1_flop_clk into the scan input of spare_1_8_2_flop_clk, the spare
flop that now holds the held word count error: the edit moved its clock onto
the load-gated clock of the other held bits, away from its chain neighbour's
leaf. It passes, but with no margin for a later edit there. The register
check (rtl) rests on random cycles for 143 compare points.
