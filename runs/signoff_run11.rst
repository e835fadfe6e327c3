.. ==========================================================================
.. signoff_run11.rst  Run 11, the sign-off groups on the closed layout
.. ==========================================================================

==================================================
Run 11: the sign-off groups on the closed layout
==================================================

Run 11 is the layout of commit 2df1e63 (make routed): the RTL with the four
changes after the freeze, scan chains stitched by clock branch and gate, and
hold repaired to 2 ps beyond the uncertainty. Its flow figures are below,
from the flow's reports after the ECO.

================================ ============ ============
Run 11, flow (extracted, ECO)    SS           FF
================================ ============ ============
setup                            +9.3 ps      +148.8 ps
hold                             +25.7 ps     +8.1 ps
clk port registers, mean         -23.3/+15.9  -10.0/+7.7
reg_clk port registers, mean     -11.3/+12.2  -7.0/+6.5
================================ ============ ============

Global routing ended with no overflow, detailed routing and the ECO's reroute
left no violation, the ECO added 98 cells, and the layout holds 5,486 hold
cells (make hold_causes).

1 The whole run that was lost
=============================

A whole run on this layout (signoff run, -j 8, started 23:21) reported these
groups in its first 30 minutes. The kernel's out-of-memory killer then ended
its main process (14.5 GB) while a CI run and an A1 sign-off run shared the
machine, so it reached no verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 195 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  grid         7 of 7 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  placement    4 of 4 items passed, 1168 s
   PASS  crossings    6 of 6 items passed, 1315 s
   PASS  lvs          7 of 7 items passed, 1793 s

2 Groups run again on their own
===============================

The remaining groups were then run with --only, each run with --record, one
heavy run at a time beside the others. The timing groups, which the runs of
run 8 never reached, all pass. The constraint audit ran both modes side by
side in 54 minutes.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1169 s
   PASS  electrical   13 of 13 items passed, 1170 s
   PASS  slack        36 of 36 items passed, 1174 s
   PASS  corners      11 of 11 items passed, 1174 s
   PASS  exceptions   3 of 3 items passed, 4434 s
   PASS  clocks       16 of 16 items passed, 4435 s
   PASS  constrained  19 of 19 items passed, 4435 s
   PASS  sdc          23 of 23 items passed, 4436 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  rtl          7 of 7 items passed, 2037 s
           note: not a full proof: 164 of 87403 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 3767 s
   PASS  drc          3 of 3 items passed, 4146 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 136191 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  macros       11 of 11 items passed, 956 s
   PASS  routing      5 of 5 items passed, 1430 s
   PASS  ir           2 of 2 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 2058 s

The main figures are below.

================================ ==================== =====================
Figure                           Run 11               Limit
================================ ==================== =====================
setup, func, SS                  +20.6 ps             0
hold, func, FF                   +7.6 ps              0
setup and hold, shift, SS / FF   +512.8 ps, +7.6 ps   0
port registers from the mean     23.8 ps              34 ps
clock-pin slew, TT               44.5 ps              60 ps
clock skew at registers          48.5 ps              not a limit
clock latency, SS                390.8 ps             not a limit
static drop, VDD / VSS           2.29% / 2.66%        3%
mutants, all / control           27 of 30, 17 of 20   26, 14
cell area                        21,449 um2           none
die area                         51,724.4 um2         51,700 to 51,750
================================ ==================== =====================

The rtl group passes with the [[retimed]] entry removed
(runs/register_pairing.rst). The CI run of the same commit built the same
layout byte for byte and passed the same groups there. The mutant survivors
are 5, 7, 22, 92, 93 and 100, the same as in the earlier draw at seed 1; the
dense workloads of the workload run did not catch 92.

3 Open
======

Every group of the command has passed on run 11, in four runs. No single
whole run has reached a verdict line, and the record group runs only in a
whole run, so run 11 is not signed off. runs/signoff.csv holds the figures
that the --only runs recorded (--record). The next whole run should start
alone on the machine, since its main process took 14.5 GB and the
constraint audit takes about an hour once it starts.
