.. ==========================================================================
.. integration.rst  Integration notes of the milos_ece block
.. ==========================================================================

=============================
Milos-ECE integration notes
=============================

1 Block
=======

milos_ece is one hard block with a die of 186.35 by 277.56 um, with 36 SRAM
macros inside it. It is delivered in two steppings. A0 is the routed block of
the frozen RTL, and A1 is a metal-only change of A0 that lowers the
raw-or-coded limit and adds the WORD_ERR status bit. Both steppings have the
same outline, pins, cells and layers up to M1, so a floorplan made for A0 takes
A1 unchanged.

``make handoff`` writes the views of both steppings, those of A0 to
``build/flow/handoff`` and those of A1 to ``build/a1_layout/handoff``.

============================= ==============================================
View                          File
============================= ==============================================
layout                        ``milos_ece.gds``
abstract                      ``milos_ece.lef``
timing model, slow corner     ``milos_ece_slow.lib``
timing model, fast corner     ``milos_ece_fast.lib``
netlist                       ``milos_ece.v``
parasitics, each corner       ``milos_ece_slow.spef``, ``milos_ece_fast.spef``
constraints, func             ``milos_ece.sdc``
constraints, each mode        ``milos_ece_func.sdc``, ``milos_ece_shift.sdc``
============================= ==============================================

The constraints in ``constraints/`` place each port budget at the mean clock
arrival of the port registers, which a helper of the sign-off command finds
in the layout. The mode constraints of the views stand alone. They are
written by ``flow/handoff_sdc.tcl`` from the final layout with the extracted
parasitics of both corners loaded, and name, for each clock, the register
whose arrival lies nearest the mean at both corners as the reference pin of
its budgets. A comment beside each gives the mean arrival at each corner.
The same script then times the ports with the written file alone and stops
the build unless the worst setup and hold slack of the input and output
paths at each corner equal those of the constraints in ``constraints/``
(``make handoff_sdc``). ``make handoff_sdc_bad`` shows that it refuses a copy
with 1 ps more setup uncertainty.

2 Pins
======

Signal pins sit on M4 on the west and east edges and on M5 on the north and
south edges. Each interface keeps to one edge, as listed below.

==================== ======== ================================ ============
Pins                 Edge     Place                            Clock
==================== ======== ================================ ============
``fab_wr_*``         west     northern part (write side)       clk
``fab_rd_*``         west     southern part (read side)        clk
clk, rst_n           west     at the boundary of the two sides
``mc_wr_*``          east     northern part                    clk
``mc_rd_*``          east     southern part                    clk
``reg_*``, reg_clk,  north    west end                         reg_clk
reg_rst_n
``scan_*``,          south
test_mode
==================== ======== ================================ ============

The port budgets that the block was closed against are the outside delays
below, each counted from the mean clock arrival at the port registers. In
shift every port is held to 4.0 ns.

==================== =========== ==========================================
Interface            Budget      Environment
==================== =========== ==========================================
``fab_``             270 ps      BUFx2 driver, 3 fF load
``mc_``              340 ps      BUFx4 driver, 8 fF load
``reg_``             1.8 ns      BUFx2 driver, 5 fF load
==================== =========== ==========================================

3 Clocks and resets
===================

The clocks are asynchronous to each other, and need no skew balancing between
them at the top. The port registers of each clock are balanced to one latency,
which the timing models carry.

=========== ========= ============================================
Clock       Period    Use
=========== ========= ============================================
clk         680 ps    both data paths, mode func
reg_clk     4.0 ns    register port, mode func
both        10 ns     scan shift, mode shift
=========== ========= ============================================

Either clock may run at its rated period or slower, at any ratio. The minimum
rst_n is then the longer of 32 clk cycles and 1.5 times three cycles of each
clock, and the 140 ns bounds of the Milos-ECE interface specification grow by
the larger ratio of a clock's period to its rated one. reg_clk may stop while
both resets are high. The core keeps its configuration, and status and events
wait until reg_clk runs again.

Both resets are asynchronous inputs, active low, and synchronized inside the
block. Each must stay low for at least the time below. Note that every
handshake output of a reset domain is low while its reset is active.

=========== ============================== ===============================
Reset       Minimum low time               Clock that must run
=========== ============================== ===============================
rst_n       32 clk cycles (21.8 ns)        clk and reg_clk
reg_rst_n   8 reg_clk cycles (32 ns)       reg_clk
=========== ============================== ===============================

In shift, scan_en and test_mode must both be 1. In func both must be 0.

4 Power
=======

The block has one supply, VDD, and one ground, VSS, at 0.63 V at the slow
corner. Its supply pins are the M8 and M9 straps of its grid, 1.6 um wide at a
21.6 um pitch, where the chip grid connects from above. Inside, the grid has
M1 and M2 rails, an M5 and M6 mesh, M7 straps and M5 straps over each macro.
Signals use M2 to M7, so the top may route over the block on M8 and above only
between the supply straps.

The block's limit for static drop is 3% of the supply on each rail at SS, with
the supply pins as sources. The top's own drop adds to it, so the chip grid
must keep within its share of the total.

5 Timing views
==============

Each Liberty model is written from the routed block at one corner, with the
block's own parasitics, propagated clocks and the func constraints less the
driving cells of the environment, because those belong to the top. The slow
corner is SS at 0.63 V and 100 C, and the fast corner is FF at 0.77 V and
0 C. Each model is written in a session that has only its own corner's
libraries loaded, so the fast model carries the fast clock-to-output. On A0's
views the first entry of the mc_wr_tvalid rise table reads 321.9 ps in the
fast model and 555.5 ps in the slow one.

Paths inside the block do not appear in the models. The worst hold slack inside
the block at FF is +7.6 ps on A0 (run 12) and +0.9 ps on A1 (run 13), the
latter at the scan input of the spare flop that A1 moves onto the load-gated
clock of the status crossing's held data, away from its chain neighbour's leaf.
A top that times the block flat, with its own parasitics and derates, can read
hold inside the block a few picoseconds worse than the block's own run, and
must check it there.

The parasitics come from the platform's extraction rules, which have one set
of values. The SPEF of both corners is therefore the same extraction.

6 Estimates
===========

The SRAM macros have a typical timing view only, which the block's constraints
derate by 10% both ways at every corner. All timing that passes through a
macro, including the timing models' arcs that reach the SRAM clock taps, is an
estimate. The macros' power is taken as 1.2 mW for each 128x64 RAM and 0.9 mW
for each 64x64 table, so the static drop is an estimate as well.
