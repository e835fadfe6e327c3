.. ==========================================================================
.. hold_cells.rst  Hold cells on the scan inputs, chains by clock gate
.. ==========================================================================

=============================================
Hold cells on the scan inputs
=============================================

Run 8 routed with 18,356 hold cells, two thirds of its 27,682 flops. The
run recorded here takes the same synthesized netlist through the layout
flow with the chains stitched by clock branch and clock gate, and with a
smaller hold margin. It was made with ``make routed`` from the flow of the
commit before this record.

1 Cause
=======

Run 8 stitched sixteen strips of equal count from west to east, by location
alone. Consecutive flops of a chain therefore sat under different clock
gates, or under different root branches (the write root gate, the read root
gate and the ungated ``clk``). The tree balances these branches only
coarsely, so the capture clock of a scan input often arrived after the
launch clock by more than the flop's clock-to-output. The worst hold path of
run 8 after the ECO is such a link, met only by reconvergence pessimism:

.. code-block:: text

   215.7  215.7   clock network delay (propagated)
    30.9  246.6 v u_rd.u_ingest.trailer[645]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.1  246.7 v u_rd.g_group[0].u_group.g_lane[1].u_lane.word1[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   254.7  254.7   clock network delay (propagated)
     8.0  262.7   clock uncertainty
   -29.8  233.0   clock reconvergence pessimism
     7.0   slack (MET)

``make hold_causes`` follows each run of hold cells to the pin that ends it
and sorts it by the clocks of the two flops of the link. The hold cells of
run 8's ECO database fall into the classes below.

=============================================== ======== ========
Cause                                           Cells    Pins
=============================================== ======== ========
scan input, neighbour on another root branch    2,149    777
scan input, same branch, another clock gate     10,631   8,759
scan input, same clock gate, another leaf       40       30
scan input, same leaf buffer                    0        0
scan input, first flop of a chain               96       17
port registers and scan outputs                 3,061    608
SRAM inputs                                     110      82
other logic                                     2,269    1,478
total                                           18,356   11,751
=============================================== ======== ========

Scan inputs took 12,916 cells. No link between two flops on one leaf buffer
needed delay, so the clock-to-output at FF (about 30 ps) covers the scan
input's hold and the 8 ps of uncertainty. The cells came from the clock
skew between gates and branches.

2 Fix
=====

The clk flops are now taken branch by branch (write root gate, read root
gate, ungated ``clk``), and within a branch the flops of each clock gate
stay together. This sequence is cut into sixteen chains of equal length, so
that only chains 8 and 12 change branch, once each. Each branch is cut from
west to east by the centres of its gates, and each part of a chain goes
from the south edge to the gate with the nearest flop, and through that
gate's flops from nearest to nearest.

A first order, which sorted the gates of a strip north and south by their
centres, was routed and failed. It stitched 153,065 um of scan wire on the
clk chains, against 58,757 um for run 8's strips on the same placement.
Detailed routing left 402 violations, 141 of them shorts on M6, and the
ECO stopped because extraction found 255 faults in the layout and kept no
parasitics.

The nearest-gate order stitches 78,264 um, 33% more than run 8's strips,
and routed with no violation. The two links between branches needed no
lockup latch, because the hold repair meets them with delay cells, like
every other link between gates. Ordering each chain by leaf buffer after
the tree was not added, since links between leaves of one gate hold only
137 cells after the change.

The hold margin after the tree is now 2 ps, and that of the ECO 2 ps, on
top of the 8 ps of uncertainty in the constraints. In run 8 the fast
corner's worst hold fell from 5.4 ps after the tree (estimated wires) to
4.2 ps on the routed extraction, and sign-off read 23.0 ps where the ECO
read 24.2 ps at SS (7.1 ps against 7.0 ps at FF). The largest difference
is therefore 1.2 ps, which 2 ps covers.

3 Results
=========

The hold cells of the new layout sort as follows.

=============================================== ======== ========
Cause                                           Cells    Pins
=============================================== ======== ========
scan input, neighbour on another root branch    0        0
scan input, same branch, another clock gate     853      747
scan input, same clock gate, another leaf       137      113
scan input, same leaf buffer                    0        0
scan input, first flop of a chain               75       16
port registers and scan outputs                 3,131    605
SRAM inputs                                     6        5
other logic                                     1,384    1,088
total                                           5,586    2,574
=============================================== ======== ========

The port registers now hold the largest share. Their inputs have a minimum
input delay of zero from the mean clock arrival, which the delay cells
make up.

Both runs are compared below. Slacks are from the flow's extraction after
the ECO, in ps. Area and leakage are those of the standard cells without
taps and fill, from ``make mode_slacks``. Leakage is at SS, and the
macros' 4.640 mW (an estimate from their typical view) is left out. Clock
power is the timer's at SS with its default activity.

=================================== ============ ============
Figure                              Run 8        New layout
=================================== ============ ============
hold cells added after the tree     12,329       3,441
cells added by the ECO              2,615        149
hold cells in the layout            18,356       5,586
hold cells on scan inputs           12,916       1,065
standard-cell area (um2)            23,061.9     21,081.3
standard-cell leakage, SS (mW)      2.720        2.395
clock buffers                       2,418        787
clock power at SS (mW)              23.4         14.5
clk skew at registers, FF           56.3         58.3
scan wire of the clk chains (um)    not read     78,264
global routing overflow             0            0
detailed routing violations         0            0
func setup, SS                      +11.4        +3.0
func hold, SS                       +24.2        +25.2
func setup, FF                      +154.6       +153.3
func hold, FF                       +7.0         +8.4
shift setup, SS                     +503.2       +497.8
shift hold, FF                      +7.0         +8.4
cells at full load (mW)             72.682       78.491
cells at idle (mW)                  6.339        6.133
idle power ratio                    8.72%        7.81%
=================================== ============ ============

The worst hold path in both modes of the new layout links two spare flops
of one square on the ungated clock, with 28.9 ps of skew between them.

The tree builder made 675 buffers for ``clk`` and 112 for ``reg_clk`` in
the new layout, where run 8's layout holds 2,418, at the same skew bound
and with a skew at the registers within 2 ps of run 8's. The cause of that
difference was not looked into. Setup at SS ends at the ECO's 3 ps
margin, 8.4 ps below run 8's.

The power figures at full load and idle come from ``make check_power``.
Run 8's power run annotated activity on 92.9% of the nets and this one on
100%, so the two full-load figures are not measured alike. The flops'
internal power rose from 17.9 to 22.7 mW at full load.

4 Checks
========

The checks below were run on the new layout.

=============================== ================================================
Check                           Result
=============================== ================================================
``make check_floorplan``        passed, chains of 1704 or 1705 flops and 415
``make scan_shift``             passed, 17 chains in 1,961 cycles at 10 ns
``make check_spares``           passed, 528 spare flops in whole chains
``make clock_report``           no clock over a limit, both modes and corners
``make check_power``            passed, idle ratio 7.81% (limit 15%)
``make check_slvt``             passed, 14.74% SLVT (limit 25%)
``make check_floorplan_bad``    failed the faulty copy, as it must
``make scan_shift_bad``         failed the broken chain 3 alone, as it must
=============================== ================================================

The scan shift simulation has no timing, so it shows the order and
polarity of the chains, not their hold. The faulty-input runs of the
spare, SLVT, power and clock checks were not repeated.

The sign-off command was run on the new layout for its slack group alone
(``signoff run signoff/milos_ece.toml --only slack``), which passed all 36
items. Its worst slacks are listed below in ps, beside those of run 8's
whole sign-off run. Paths at the SRAMs are estimates, because their timing
views are typical only.

====== ====== ================ ================
Mode   Corner Setup, 8 / new   Hold, 8 / new
====== ====== ================ ================
func   SS     +9.8 / +3.9      +23.0 / +25.4
func   TT     +114.6 / +107.7  +13.9 / +14.2
func   FF     +156.7 / +155.9  +7.1 / +8.1
shift  SS     +505.9 / +500.1  +23.0 / +25.4
shift  FF     +594.9 / +591.2  +7.1 / +8.1
====== ====== ================ ================

Sign-off read hold 0.3 ps below the flow at FF and 0.2 ps above it at SS,
inside the 2 ps margin. The worst hold path at FF is a scan link from a
write FIFO register to an encode lane register under another clock gate.
The rest of the sign-off command was not run on this layout, so the
structure, crossing, equivalence, routing, DRC, LVS and gate-level checks
are open for it.

No lockup latch was placed. A latch in the layout would need an entry in
the sign-off configuration, because its structure check refuses unlisted
latches:

.. code-block:: toml

   [[allow]]
   what   = "latch"
   names  = ["scan_lockup_*"]
   reason = "lockup latches where a scan chain changes root clock branch"
