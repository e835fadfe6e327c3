.. ==========================================================================
.. early_signoff.rst  Run 3, early sign-off of the placed design
.. ==========================================================================

==========================================
Run 3: early sign-off of the placed design
==========================================

The sign-off command was run in its early form on the DEF of run 2 (make
early_placed), in both modes with ideal clocks and no parasitics.

The first attempt failed two checks. Both came from the scan ports, which the
specification budgets in shift only:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail input_delay/func: 17 inputs have no set_input_delay: scan_in[0] ...
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 18 exceptions match no path in any mode

A false path from the scan inputs matched nothing, because the scan enable is
held at 0 in func. The scan ports now carry delays in func too, on clk for
chains 0 to 15 at the memory-controller budget and on reg_clk for chain 16 at
the register-port budget, and the sign-off configuration states those budgets.
The second attempt passed every item it judges:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed (taps, 115,389 cells)
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL milos_ece (not signed off)
