.. ==========================================================================
.. reset_netlist.rst  Handshake outputs of the layout netlist in reset
.. ==========================================================================

=================================================
Reset of the handshake outputs at gate level
=================================================

The specification (section 4.3) clears every handshake output on the third
rising clk edge after rst_n falls. The four-state run of the RTL (make
fourstate) met that, but the four-state run of the run 5 layout netlist showed
mc_wr_tvalid unknown to the fifth edge. The netlist run is now a make target,
``make fourstate_netlist``: the testbench's reset_both run on the final netlist
with the kit's cell models, every register starting unknown, at three seeds
side by side, and it is part of ``make signoff``.

1 Cause
=======

The mc_wr_tvalid register was clocked from the write root gate. The gate's
enable register follows the synchronized reset, which is known only from the
second edge, so the enable is known from the third edge and the gated clock's
first clean edge comes after it. The other three stream handshake outputs sit
on the free clock.

2 Fix
=====

The register moved to the free clock (commit 02354e5). Its inputs are the
output queue's count and the port registers, which all hold while the root
gate is closed, and the gate closes only with tvalid low and the queue empty,
so the register then stays low as before.

3 Runs
======

The netlist of run 8 was run with the new target at seed 1, and the netlist of
run 11 at seeds 1 to 3. The faulty input of the check is a copy of the final
netlist in which the fab_wr_tready register feeds itself
(``make fourstate_netlist_bad``), and every seed must fail on an unknown
output.

.. code-block:: text

   run 8 netlist   FOURSTATE FAIL ... reset_both_1.log: BENCH ERROR at 2.040 ns: a stream handshake output is unknown after reset
   faulty copy     FOURSTATE FAIL build/fourstate_netlist_bad/logs/reset_both_1.log: BENCH ERROR at 2.040 ns: a stream handshake output is unknown after reset

The error time of 2.040 ns is the third edge of the 0.68 ns clock. The result
of run 11 is in runs/README.rst and in the record of its sign-off run.

The cell models are the kit's RVT models, renamed for LVT and SLVT cells, with
no timing, so the run checks the reset sequence and not its timing.
