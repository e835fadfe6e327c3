.. ==========================================================================
.. mutants_all_modules.rst  Mutants drawn in the builder and the ingest
.. ==========================================================================

==============================================
Mutants in the code builder and the read ingest
==============================================

Up to run 8 the sign-off configuration kept the code builder (ece_wr_builder)
and the read ingest (ece_rd_ingest) out of the mutant draw. The mutant check
simulates the RTL as Yosys writes it, and Yosys wrote the indexed writes of
these modules (the builder's code lengths, the ingest's slot captures) as ten
part-selects with a negative start, which the check's simulator reads as
unshifted. With no mutant on, every testbench run then failed.

1 Fix
=====

Both modules write these registers through one enable for each index (a loop
over the index with a compare), commit b4a0bcd. Yosys then writes no
part-select with a negative start anywhere in the design; the 44 indexed
part-selects that remain are reads whose start can't be negative. The
equivalence checker proves each module equal to the frozen RTL of aa5914c
register by register (``make equiv_rtl``), and a copy with the ingest's slot
enable inverted is found unequal (``make equiv_rtl_bad``).

.. code-block:: text

   ece_wr_builder   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   ece_rd_ingest    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   fault            Verdict: NOT-EQUIVALENT (exit 1) ... a trace differs in the job's mode

2 Mutant runs
=============

The runs below are ``signoff run --only design,bench,mutants`` with both keep
entries removed, on the RTL before the throughput workloads were added to the
testbench. The limits are 26 of 30 overall and 14 of 20 in control logic.

=============================== ========= ========= ============================
Draw                            Overall   Control   Survivors
=============================== ========= ========= ============================
seed 1, modules kept (run 8)    27/30     17/20     4, 6, 20, 91, 97, 106
seed 1, every module            27/30     17/20     5, 7, 22, 92, 93, 100
seed 2, every module            24/30     19/20     10, 14, 18, 21, 26, 27, 94
seed 2, with the new test       25/30     19/20     10, 18, 21, 26, 27, 94
=============================== ========= ========= ============================

Every mutant drawn in the builder and the ingest was caught. A new check in
the reset_both run holds rst_n low across a register reset and requires STATUS
to read 0, which catches survivor 14 of seed 2 (the register reset set the
status sink's READY copy). Sign-off draws at seed 1, and the second draw is
below the overall limit, which stands as a weakness of the testbench.

The survivors were read against the RTL and the mutant model, and none of the
readings below was proved. Survivors 5, 7, 27, 94 and 100 keep a clock gate
open, which shows in power and not at the ports. 22 drops the clock gate hold
after reset. 26 differs only for a slot that does not exist. 93 changes one
stage and half of the refill that no reachable state shows. 92 adds an idle
cycle in the stream reader; the dense workloads of the new workload run did
not catch it in the draw of run 11, which gave 27 of 30 and 17 of 20 with the
same survivors as the second row. 21 lets READY reach STATUS a few cycles early, within no stated
bound. The causes of 10 and 18 are not confirmed.
