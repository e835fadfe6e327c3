.. ==========================================================================
.. first_placement.rst  Run 2, first placement of the full netlist
.. ==========================================================================

====================================
Run 2: first placement, full netlist
====================================

The netlist of run 1 was placed by make placed on the floorplan of the
specification (core 182.09 x 273.24 um, 62% starting utilization, macros in
the facing columns of the plan). Timing was read at SS with placement
parasitics, the functional constraints and their derates, before the clock
tree. Paths from and to ports were left out of this report.

============================ ============== ==================================
Figure                       Value          Note
============================ ============== ==================================
worst setup slack, clk       -14.6 ps       2 failing endpoints
total negative slack         -15.9 ps
worst slack, crossings       +517.6 ps      set_max_delay of 680 ps
worst slack, reg_clk         +1,311.6 ps
placement overflow           0.099
trial global route overflow  4 tracks       6.0% of the die above 100%
slack with trial-route RC    -81.9 ps       276 failing endpoints
SLVT share after repair      15.8%
scan chains                  17             16 of 1,685 or 1,686 flops on
                                            clk, one of 151 on reg_clk
============================ ============== ==================================

The worst path runs from the emitter's word count through an adder to the
position of the first word that it places in the output row.

.. code-block:: text

   u_wr.u_emitter.word_count[0]/QN   SDFHx1     66.2
   _154552_/CON                      FAx1      314.0   slew 165 ps
   _154552_/SN                       FAx1      385.9
   u_wr.u_emitter.placed[0]/D        SDFHx1    651.7
   slack                                       -14.6

The full adder cell alone takes 166 ps with a 165 ps slew. The slack is within
the 34 ps (5% of the period) allowed at this stage, so the RTL was not changed
for it. With the trial route's parasitics the misses grow to 276 endpoints,
which the clock tree stage and its repair must close. The channel between the
lane tables was widened from 18.9 um to 21.6 um before this run, because the
narrower channel overflowed by up to 45 tracks in trial routes of earlier
placements.

Not run: clock tree, hold, routing, the fast corner and shift-mode timing.
