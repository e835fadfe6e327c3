.. ==========================================================================
.. a1_eco.rst  Stepping A1 ECO on the final A0 database
.. ==========================================================================

==========================================
Stepping A1 ECO on the final A0 database
==========================================

Both A1 changes were made with ``make a1_eco`` on the routed A0 database of
run 11 (``A0_DIR=/var/cache/milos-final/flow``), then checked with ``make
a1_compare a1_compare_bad a1_spare_map a1_bench equiv_a1 equiv_a1_bad`` and
the A1 sign-off configuration, in three sign-off runs of two jobs each. The
hints of the proof came from ``build/a1_syn``, the synthesis of the patched
RTL. The raw-or-coded limit edit is the one of section 15.1 of the block
specification, and the word count edit that of section 15.2. An earlier pass
on run 9 is kept in the before-and-after table.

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

The groups were run on the A1 layout of run 11 in three runs with ``-j 2``,
each with its own output folder (``build/signoff/a1_run11_first``,
``a1_run11_rtl`` and ``a1_run11_timing``). Their results are given below.

=========== ======== ==========================================================
Group       Verdict  Remark
=========== ======== ==========================================================
lock        PASS     1 of 1
design      PASS     14 of 14
bench       PASS     16 of 16
frozen      PASS     4 of 4, no cell added, removed, moved or resized, 108
                     nets rerouted
structure   PASS     7 of 7
crossings   PASS     7 of 7, the spare flop of the include with 1 crossing
equiv       PASS     6 of 6, against the synthesis of the patched RTL
rtl         PASS     7 of 7, 142 of 87,422 compare points rest on 20,000
                     random cycles
slack       not run  the run was ended before any group reported
electrical  not run  as slack
routing     not run  as slack
parasitics  not run  as slack
corners     not run  as slack
=========== ======== ==========================================================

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
sign-off groups that reported   8 of 12      8 of 13
=============================== ============ ============

6 Open
======

The run of slack, electrical, routing, parasitics and corners ended after
about 20 minutes with no verdict and no out-of-memory record, while its
timing runs and the detailed router's check of tile 17 were still at work.
The routing group's first pass over tile 17 listed 121 markers (63 of them
end-of-line keep-out, 66 on M3) on 47 nets, none of which the edit touches,
and the tile was being checked again when the run ended. These markers are not
judged here. None of the five groups has a result on the A1 layout of run 11, so the
timing, electrical and routing sign-off of A1 is still open. They must run
again with the command below once the machine is free.

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml --only slack,electrical,routing,parasitics,corners -j 2 \
     -D a0_dir=/var/cache/milos-final/flow -D a1_layout=build/a1_layout --out build/signoff/a1_run11_timing

The groups goals, coverage, mutants, gatesim, size, placement, macros,
grid, antenna, power, ir, drc, lvs, clocks, sdc, constrained, exceptions,
rebuilt, levels, faults and record were not run on A1. The register check
(rtl) rests on random cycles for 142 compare points, as noted above. The
A1 handoff views (``make a1_handoff``) were not rebuilt for run 11.
