.. ==========================================================================
.. signoff_run8.rst  Runs 7 and 8, grid and port fixes, whole sign-off
.. ==========================================================================

==========================================================
Runs 7 and 8: grid and port fixes, the whole sign-off run
==========================================================

Run 7 took the fixes of run 6 through make routed: the port buffers kept from
repair, M7 at a 5.4 um pitch and M5 straps over each macro. Its whole
sign-off run (build/signoff/whole2) was stopped after 42 minutes, once this
line had shown the last port fault:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2009 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_rst_n, rst_n

The reset inputs meet only the first stage of their synchronizers, which the
repair stage had taken for a register that needs no buffer. Run 8 gives both
resets a buffer and is otherwise run 7. Its flow figures are below.

================================ ============ ============
Run 8, flow (extracted, ECO)     SS           FF
================================ ============ ============
setup                            +11.4 ps     +154.6 ps
hold                             +24.2 ps     +7.0 ps
clk port registers, mean         -12.1/+11.9  -9.6/+11.9
reg_clk port registers, mean     -7.0/+10.2   -5.4/+8.8
SRAM clock lead on the mean      57.6 to 88.6 not read
================================ ============ ============

Global routing ended with no overflow, and detailed routing and the ECO's
reroute left no violation. The ECO added 2,615 cells, and the layout holds
18,356 hold cells in all and 587,945 components with fill.

1 Sign-off
==========

The whole sign-off run on run 8 (signoff run, both modes, build/signoff/whole3)
gave these lines in the 2 hours and 9 minutes before the repository was
landed. Clocks, sdc, constrained and exceptions had not reported then: their
audit of the routed layout runs on one core and was still in the shift mode.
The verdict line was therefore not reached. The same constraint checks pass
in every CI run on the placed design.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 87 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  crossings    6 of 6 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  grid         7 of 7 items passed, 1009 s
   PASS  bench        16 of 16 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1340 s
   PASS  lvs          7 of 7 items passed, 1766 s
   PASS  macros       11 of 11 items passed, 2356 s
   PASS  rtl          7 of 7 items passed, 2434 s
   PASS  electrical   13 of 13 items passed, 2517 s
   PASS  parasitics   3 of 3 items passed, 2523 s
   PASS  slack        36 of 36 items passed, 2530 s
   PASS  corners      11 of 11 items passed, 2530 s
   PASS  power        4 of 4 items passed, 2600 s
   PASS  ir           2 of 2 items passed, 3172 s
   PASS  routing      5 of 5 items passed, 4896 s
   PASS  gatesim      24 of 24 items passed, 5594 s
   PASS  drc          3 of 3 items passed, 6744 s
   PASS  mutants      4 of 4 items passed, 7176 s

The sign-off timing reads these worst slacks, in ps.

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +9.8         +23.0
func   TT     +114.6       +13.9
func   FF     +156.7       +7.1
shift  SS     +505.9       +23.0
shift  FF     +594.9       +7.1
====== ====== ============ ============

The static drop is 2.29% on VDD and 2.65% on VSS, against 3.37% and 3.67% in
run 6, with the supplies fed over their pin shapes on M9 and the SRAM power
taken from the limits. The SRAM power and its drop are estimates, since the
macros have only a typical view and the power stated in the limits.

2 Own checks
============

The own checks on the final layout of run 8 all passed: SLVT at 15.33% of
standard-cell instances, every one of the 88 squares with its spares at 2.40%
of the cell area, the scan shift simulation through all 17 chains, the idle
power ratio at 8.72% (6.339 mW against 72.682 mW, parasitics estimated from
placement), the floorplan check and the equivalence of the final netlist with
the RTL.
