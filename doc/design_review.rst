.. ==========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ==========================================================================

=======================
Milos-ECE design review
=======================

1 Findings
==========

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. The table gives each finding, its severity, the fix now in
the specification and the test or run that covers it. The status column says
what has been run, and names the run.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A block of 2,048 equal exponents got length 0. A block of 1,024 and
       1,024 values gave a Kraft sum of 1 + 1/256 and an escape code that does
       not fit in 8 bits.
     - serious
     - Length max(1, 11 - msb(c)), and no escape code when the escape total is
       0 (specification section 2.3).
     - model test DR-1 sweep; bench run formats (dr1_edges)
     - passed: model test sweep, bench formats
   * - DR-2
     - Zeros escaped at 10 bits, so a block with a 768-zero tail needed five
       refill words a step and took 137 to 143 cycles.
     - serious
     - Exponent 0 has bin 62, all lanes stall together, the cycle model fixes
       the take threshold and FIFO depths (sections 2.2, 6.2, 6.4).
     - cycle model; bench run zero_runs
     - passed: cycle model, bench zero_runs (128.00 both ways)
   * - DR-3
     - With the root gates closed through reset, the gated registers never saw
       their synchronous reset, and tready came out unknown.
     - serious
     - Root gates held open during reset and eight cycles after, handshake
       outputs cleared by the reset itself (section 4.3).
     - four-state run of reset_both (make fourstate); bench runs reset_core, reset_both
     - passed: four-state reset_both on the RTL and on the final layout
       netlist of run 11 (make fourstate_netlist), seeds 1 to 3, after
       mc_wr_tvalid moved to the free clock (run 5's netlist had it unknown
       to the fifth edge)
   * - DR-4
     - A beat offered on the wake edge was counted by the fabric but never
       clocked in, and a wake flop beside the root broke the port-register
       skew bar.
     - serious
     - tvalid captured by an ungated port register, tready only for an edge on
       which the gated clock runs, the gate open a cycle after each beat.
     - bench run gaps; sign-off port skew after the first clock tree
     - bench gaps passed; sign-off setup to the enable flops passed (slack,
       run 8); port skew as DR-8
   * - DR-5
     - After a lone rst_n pulse the core's configuration returned to its
       defaults while the register side still read the written values.
     - serious
     - The core waits for a complete configuration transfer after rst_n before
       it accepts a block (section 4.4).
     - bench runs reset_core, reset_offsets
     - passed: bench reset_core, reset_offsets
   * - DR-6
     - Two rows of eight tables with their lanes needed about 199 um against a
       150 um core, and the cell area was near 12,000 um2.
     - serious
     - Outline re-estimated near 157 x 236 um, tables in facing pairs of
       columns, one shared write register set.
     - global placement of the trial netlist, density map, early sign-off
     - passed: run 2 placement, run 3 early sign-off
   * - DR-7
     - Every SRAM input failed hold at FF by a scan flop at the pin, needing
       7,500 or more delay buffers.
     - serious
     - SRAM clock pins on earlier taps, so hold is met by skew; shared trunk
       for the table write data.
     - trial clock tree with fast-corner hold repair; sign-off timing at FF
     - passed: SRAM clocks 68.7 to 87.5 ps early at SS and no hold cell on an
       SRAM input (run 6); sign-off slack at FF passed in run 5
   * - DR-8
     - Port registers on clk_wr, clk_rd and the ungated branch landed 84 to
       133 ps apart against a 34 ps bar.
     - serious
     - The clock tree balances all three branches to one latency at the port
       registers.
     - sign-off clocks check (port skew) on the first routed layout
     - routed, flow's own report: -12.1 to +11.9 ps at SS (run 8); the
       sign-off clocks check had not finished in the whole run of run 8
   * - DR-9
     - The last lookups of one block ran into the writes of the block after
       next into the same table half.
     - lesser
     - T1 waits for the T2 pipeline of that half to drain (section 5.3).
     - bench run tables (dr9_bin0)
     - passed: bench tables
   * - DR-10
     - A later block's table beat and trailer overwrote captures still
       waiting.
     - lesser
     - Captures held for each slot (section 6.1).
     - bench run tables (short_coded)
     - passed: bench tables
   * - DR-11
     - The emitter FIFO was sized for too few words, while the trailer and
       dense steps reach about 124 words.
     - lesser
     - The cycle model sizes the FIFO.
     - cycle model peak occupancy against the RTL depth
     - passed: FIFO peak 104 of 128 words
   * - DR-12
     - The word-count compare of the respin needs the lanes' word count and
       the header total registered together.
     - lesser
     - Both registered at block end, the size sum in a register, spare XOR and
       XNOR gates near the register port and word counters.
     - dry run of the respin script counting spare gates
     - registers in RTL, spares placed (run 5); respin dry run not done
   * - DR-13
     - A memory-side block of more than 128 beats, or two merged by a lost
       tlast, overran the slot row counter.
     - lesser
     - Cut at 128 beats, dropped to tlast, sticky RD_FRAME (section 6.5).
     - bench run framing
     - passed: bench framing
   * - SR-1
     - The reset pulled fab_rd_tvalid and fab_wr_tready low asynchronously,
       just before a running neighbour's capture edge.
     - serious
     - Both edges of each reset synchronized, handshake outputs cleared by a
       register one step before the logic (section 4.3).
     - bench runs reset_core, reset_reg; structure of the reset crossing in
       sign-off
     - passed: bench reset_core, reset_reg
   * - SR-2
     - A reset of clk alone after 50 beats of a block left the fabric sending
       78 more, which an ingest counting 128 beats misframed for ever.
     - serious
     - Neighbours restart at a first beat, and both inputs drop misframed
       blocks and realign on tlast (sections 4.4, 5.5, 6.5).
     - bench runs reset_core, framing
     - passed: bench reset_core, framing
   * - SR-3
     - A reset of the register domain alone left the core on the old
       configuration, or with a torn value when it met a transfer.
     - serious
     - Transfers repeat continuously and the held data is not reset, changing
       only after the core has seen the request fall (section 4.4).
     - bench runs reset_reg, reset_offsets
     - passed: bench reset_reg, reset_offsets
   * - SR-4
     - With 76-beat constant blocks, a third block was written into a slot
       whose rows the reader still needed.
     - serious
     - mc_rd_tready low unless a slot is free, and a slot freed only after its
       last needed row is read (section 6.1).
     - bench runs tables, gaps (stalled fab_rd_tready)
     - passed: bench tables, gaps

2 Release 1.1 power recovery
============================

The changes of release 1.1 (specification sections 11 and 14) were reviewed
in the same way before the layout that carries them was signed off. The
reader had the requirements, the specification and the proposed plan text
with the RTL change, and worked the new enables, the reset, scan shift, the
enable timing and the threshold recovery through concrete cases. The two
faults below were found. The reader could show no fault in the new enables,
which the equivalence checker also proves equal to the frozen RTL.

.. list-table:: Review findings of release 1.1
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - PR-1
     - The recovery spends setup slack down to the ECO's 3 ps margin. The A1
       edit then adds a spare gate input (0.88 fF, about 7 to 9 ps on an
       RVT flop's output) and wire to words_taken, words_header and size,
       where no cell may change, so a path left at 5 ps fails A1 at -2 ps.
     - serious
     - Each path from and to the registers of the A1 edit, and to the clock
       gate whose enable it reads, keeps 100 ps above the ECO's margin, or
       its own start where that was less, through the recovery (section 11).
     - threshold recovery report (floors); A1 replay on the release 1.1 A0
       database and its sign-off slack group
     - A1 replay of run 27 passes the sign-off slack group
   * - PR-2
     - The first pass moved both stages of every reset and handshake
       synchronizer to RVT, whose clock-to-output is 76 ps against 57 ps
       for LVT, so they resolve more slowly than the crossings were planned
       with.
     - lesser
     - Synchronizer stages keep their LVT flops (section 11).
     - threshold recovery report (candidate count)
     - kept out of the recovery
