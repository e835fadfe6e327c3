.. ==========================================================================
.. first_route.rst  Run 5, spares, early SRAM clocks and the first route
.. ==========================================================================

==================================================
Run 5: spare cells, early SRAM clocks, first route
==================================================

The synthesized netlist of run 1's flow was taken through make routed: the
placed design with spare cells added after global placement, a new clock tree
stage, global and detailed routing, the scripted ECO on extracted parasitics,
fill and the GDS. A rebuild with the outline fixed at freeze gave the same
final netlist, byte for byte. The netlist came from a synthesis made before the
last RTL change (aa5914c), which the partial sign-off run of section 5 found.

1 Spare cells
=============

Every one of the 88 squares of 25 um holds rows, so each got three sets of the
twelve spare gate types and a spare scan flop on clk and on reg_clk, with a
tie cell. The spare report of the stage gives these lines.

.. code-block:: text

   cell area before spares         19504.2 um2
   squares with rows                    88
   sets in each square                   3
   spare instances                    3822
   spare share                        2.75 %

The first try left the tie nets free, and repair gave each spare input a tie
cell of its own (6,232 in all). The spare gates, ties and tie nets are now kept
from repair, and the flops stay free for the chains and the tree. On the final
layout the spare check reads 2.41% of the cell area, with every square
complete and all 528 spare flops in chains.

2 Early SRAM clocks
===================

Two ways of clocking the SRAMs early were tried and dropped before the one
that stands. Hanging each SRAM clock pin on a tree net near it that arrived
about 80 ps early overloaded those nets, since an SRAM clock pin loads 25 fF:
the port-register spread grew to +243 ps and hold repair added 20,804 cells.
A buffer of its own for each SRAM on such a net did better, but few nets near
the SRAMs arrive early enough, so the leads ran from -79 to +74 ps and the
port-register spread grew to +49 ps.

The stage now gives the SRAM clock pins a latency of -80 ps, which the tree
builds as skew. The figures after the tree and its repair are below (make cts).

======================================== ============ ============
Figure                                   SS           FF
======================================== ============ ============
SRAM clock lead on the registers' mean   63.7 to 87.0 not read
clk port registers about the mean        -10.1/+9.3   -10.5/+11.4
reg_clk port registers about the mean    -8.3/+8.6    -8.1/+9.0
setup slack after repair                 +18.8 ps     +143.9 ps
hold slack after repair                  +20.3 ps     +5.4 ps
======================================== ============ ============

No hold cell is left on an SRAM input, where about 860 endpoints needed them
with the SRAMs on the register tree. Hold repair still added 10,820 cells,
nearly all on the scan inputs of flops (6,691 endpoints), where the chains run
by location across the branches of the gated trees.

3 Routing and ECO
=================

Global routing ended with no overflow after its repair (8.0% of the die above
100% in the tightest map, at (152.8, 135.7) um). Detailed routing on M2 to M7
finished with no violation and check_wiring found no fault. The scripted ECO
then read extracted parasitics, found setup and hold short, and added 2,623
hold cells.

=================================== =========== =========== =========== ===========
Slack (ps)                          SS setup    SS hold     FF setup    FF hold
=================================== =========== =========== =========== ===========
global route, repaired (estimate)   +5.6        +17.2       +144.9      +7.1
detailed route (estimate)           +1.7        +16.9       +144.6      +7.0
extracted, before the ECO           -6.2        +15.5       +153.7      -1.0
after the ECO                       +3.2        +23.0       +153.7      +7.3
=================================== =========== =========== =========== ===========

The final layout holds 16,920 hold cells in all, 446,495 fill cells and
591,500 components with fill. The stage times were 102 s for the tree, 42 s
for global routing, 87 s for detailed routing and 22 s for the ECO.

4 Own checks on the final layout
================================

The own checks passed on the final layout: SLVT at 14.42% of standard-cell
instances, the spare check, the scan shift simulation through all 17 chains,
the idle power ratio at 9.08% (6.470 mW against 71.263 mW, parasitics
estimated from placement) and the equivalence of the final netlist with the
RTL.

5 Partial sign-off
==================

The sign-off command was run on this layout with all groups but the function
checks, power, drop, DRC and LVS (build/signoff/p1). Slack passed in both modes
at every corner (36 of 36 items), as did routing, placement, macros, grid,
crossings, structure and equivalence with the synthesized netlist. Three items
failed.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1420 s
           fail slew/func/SS: 92 pins over; worst u_wr.g_lane[9].u_lane.word[25]$_DFFE_PP_/SE 0.3794 ns (at most 0.32)
           fail port_buffers: 18 ports meet logic with no buffer or pad between: fab_rd_tready, mc_wr_tready, ...
   FAIL  rtl          5 of 6 items passed, 1532 s
           fail registers: 4124 of 27412 registers' next states differ from the RTL: u_wr.u_emitter.placed[0], ...

The SE pins hang on scan_en, which case analysis holds at 0 in func, so repair
left its net alone. The repair stage and the ECO now lift that case analysis
for their electrical repair. Eighteen input ports met gates directly, so the
repair stage now puts a buffer at every port that meets logic other than a
buffer, an inverter or a register. The register check failed because the
netlist was older than the RTL. Synthesis was run again on the frozen RTL
(103,597 cells, 27,154 flops) and run 6 starts from it. The clock checks, sdc,
constrained and exceptions had not finished when the run was stopped for the
new layout.
