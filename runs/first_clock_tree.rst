.. ==========================================================================
.. first_clock_tree.rst  Run 4, first clock tree with repair
.. ==========================================================================

=====================================
Run 4: first clock tree, with repair
=====================================

The placed design of run 2, with the clock gates' test enables now on
scan_en, was taken through make cts: a tree for each clock, the constraints
sourced again with the tree built, setup repair at SS and hold repair at FF,
then detailed placement. Before the rerun of stages 2 to 6 for the test
enables, placed setup slack was -14.6 ps; after it, +9.6 ps.

======================================== ============ ============
Figure                                   SS           FF
======================================== ============ ============
mean clk arrival                         350.2 ps     217.7 ps
clk port registers about the mean        -7.6/+14.5   -6.7/+12.8
reg_clk port registers about the mean    -3.0/+10.2   -1.8/+7.7
setup slack right after the tree         -79.2 ps     +120.1 ps
hold slack right after the tree          -77.9 ps     -58.4 ps
setup slack after repair                 +3.0 ps      +145.2 ps
hold slack after repair                  +11.5 ps     +4.8 ps
======================================== ============ ============

Repair added 12,103 hold cells. The SRAM clock pins remain ordinary sinks of
the ungated tree at about the latency of their registers, so the 50 ps hold
of the SRAM inputs was met by delay cells, not by early taps (DR-7). A first
attempt moved each SRAM pin one buffer level up the tree; that made the SRAMs
about 170 ps later, needed 13,562 hold cells, and was taken out. An ungated
tap of its own, aimed 20 to 40 ps ahead of the registers, is still needed.

A global route on the first attempt's tree left 16 tracks of overflow in its
last iteration, and the port-register spread grew to 74.4 ps at SS, which
fails the 30 ps bar. Global routing has not run on the current tree, and
detailed routing has not run. Clock slew at the typical corner and shift-mode
timing were not checked.
