.. ==========================================================================
.. a1_eco.rst  Stepping A1 ECO on the run 9 database
.. ==========================================================================

=========================================
Stepping A1 ECO on the run 9 A0 database
=========================================

Both A1 changes were made with ``make a1_eco`` on the routed A0 database of
run 9 (A0_DIR pointing at it), then checked with ``make a1_compare
a1_compare_bad a1_spare_map a1_bench`` and the A1 sign-off configuration. The
raw-or-coded limit edit is the one of section 15.1 of the block
specification. The word count edit is new in this run.

1 Word count edit
=================

The A0 netlist lacks three nets that the first plan of the edit assumed: the
complement of the status source load, the complement of take and a STATUS
write select. A plain mapping would have needed 32 gates. The edit therefore
clocks the held flop from the load-gated clock of the other held bits, so
that it needs an inverter and no multiplexer, folds the last gate of the
compare tree into the OAI22 at the pending flop, and joins the bit into the
input of the reg_rdata[2] gate that takes the other read sources. That leaves
30 gates, with none to spare. The specification, section 15.2, lists the
cells.

Every net of A0 that the edit uses is found by query from the registers and
ports (the clock gate of held_frame[0], the frame clear gate of
frame_sticky[0], the read data gate of reg_rdata[2]), so the script needs no
net name of one synthesis run.

The spares used and the nets routed per change are given below.

================== ============ ============ ============
Change             Spare gates  Spare flops  Nets routed
================== ============ ============ ============
raw-or-coded limit 14           0            33
word count error   30           3            75
================== ============ ============ ============

The router left no violation (a1_route_drc.rpt is empty). The layer compare
gave this line, and its bad input (one cell moved by a site) was found.

.. code-block:: text

   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different

2 A1 bench
==========

The A1 bench read A0's vectors, because the bench opens ``tests/cases`` from
the project root. The A1 test patch now points the copy's bench at
``build/a1/tests/cases``, and ``make a1_bench`` runs from the root as sign-off
does. The workload run then failed on its dense7 blocks, which save less than
an eighth and are raw in A1, so the A1 patch expects them raw. All twelve
runs and the register port unit bench pass.

3 Sign-off groups
=================

The results of each group on the A1 layout are given below.

=========== ======== ==========================================================
Group       Verdict  Remark
=========== ======== ==========================================================
lock        PASS
design      PASS     14 of 14
bench       PASS     16 of 16
frozen      PASS     4 of 4, no cell added, removed, moved or resized, 108
                     nets rerouted
goals       ERROR    9 of 10, die_area_um2 is measured by a group that the
                     quick run leaves out
structure   PASS     7 of 7
crossings   PASS     6 of 6
equiv       PASS     6 of 6, against the synthesis of the patched RTL
=========== ======== ==========================================================

The groups rtl, slack, electrical and routing did not report. The sign-off
run of the seven longer groups was ended by the kernel's out-of-memory killer
after about 20 minutes, while another design's sign-off and two proofs shared
the machine. Their timing runs had started for every mode and corner. They
must run again on their own.

4 Proof
=======

``make equiv_a1`` ran the checker on the A1 netlist against the patched RTL
with the hints of run 9's synthesis. It failed with no answer.

.. code-block:: text

   diagnosis: 47870 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1708 s; no-proof no relation between the registers was found

The open points listed during the search were the reg_rdata register (bit 2)
and build_coded, the two points that the changes touch. A second try with
the hints of the patched RTL's own synthesis (build/a1_syn) proved
build_coded and still had reg_rdata bit 2 open after 480 s, when it was
stopped to free memory. No difference was found in either run. Since no
relation was found between any registers, the set-up is the first suspect,
not the edit. The register-by-register equivalence group of sign-off, which
pairs the spare flops with the new RTL registers, passed on the same layout.
The same job has not yet been run on the A0 netlist of run 9, which would
tell the two apart. The proof stays a failure until the checker ends with
EQUIVALENT.

5 Before and after
==================

The A1 layout is compared with its A0 start below.

=============================== ============ ============
Figure                          A0 run 9     A1
=============================== ============ ============
cells added, removed, moved     0            0
cells resized                   0            0
spare gates used                0            44
spare flops used                0            3
nets rerouted                   0            108
layers below V1 that differ     0            0
A1 bench runs passed            not run      12 of 12
=============================== ============ ============
