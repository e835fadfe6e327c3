.. ==========================================================================
.. make_signoff_run16.rst  Release build of both steppings from a clean clone
.. ==========================================================================

==============================================
Run 16: make signoff from a clean clone
==============================================

Run 16 is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit f83a870, with an empty HOME and only the system's PATH. It rebuilt
everything from the committed files: synthesis, the A0 layout to GDS, the
A1 sources, bench, synthesis and metal-only ECO to GDS, the views of both
steppings, the own checks with their faulty inputs, both equivalence proofs,
the four-state run of the final netlist, and the whole sign-off run of each
stepping with the release bars. Both gave SIGNOFF PASS, with their figures
compared with runs/signoff.csv. The run took 204 minutes (exit 0) from 10:28:49. A
clean-clone CI run shared the machine during the last 40 minutes of the A0
sign-off run.

1 Rebuilt layouts
=================

The final DEF of A0 and that of A1 are equal, byte for byte, to those of
runs 11 to 15 (SHA-256 06217ca0... and 6f744dac...). A0's layout was
written 14 minutes after the start, with the A1 ECO, both sets of views and
the own checks done by 10:43, when A0's sign-off run began.

2 Own checks
============

Every own check passed, and each run on a faulty input failed as intended.

.. code-block:: text

   PASS  slvt_share  15.85 % SLVT, limit 25 %
   PASS  outline              core 182.03 x 273.24 um, height over width 1.501 (target 1.50)
   PASS  utilization          62.5 % of the core: cells 17062, macros 10968, halos 3080 um2 (target 62 %)
   PASS  scan_chains          28208 scan flops, lengths 1737 ... 415, 0 faults
   PASS  spare_share      2.58 % of the cell area, at least 2.0 %
   PASS  squares          0 of 88 squares of logic lack a spare type
   SCAN SHIFT PASS build/scan/run
   FOURSTATE PASS build/fourstate_netlist/reset_both_3.log
   PASS  idle_ratio         idle 6.384 mW / full load 82.979 mW = 7.69% (limit 15%)
   equiv: build/flow/milos_ece_final.v equals the RTL
   19 layers below V1 compared, 0 different
   19 layers below V1 compared, 14 different
   spare_map: 3822 spare cells, 47 used, 3685 free

The clock summary of the final layout gave a skew of 38.9 ps on clk and
27.9 ps on reg_clk at the slow corner, from 29,951 and 426 sinks. The A1
bench passed all twelve runs and the unit bench, and the proof of the A1
netlist against the patched RTL gave EQUIVALENT.

3 Sign-off runs
===============

.. code-block:: text

   signoff run signoff/milos_ece.toml -j 8 --release --out build/signoff/milos_ece
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  slack        36 of 36 items passed, 2085 s
   PASS  gatesim      24 of 24 items passed, 2387 s
   PASS  mutants      2 of 2 items passed, 2451 s
   PASS  clocks       16 of 16 items passed, 5564 s
   PASS  routing      5 of 5 items passed, 5915 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/milos_ece_a1.toml -j 8 --release -D a0_dir=build/flow -D a1_layout=build/a1_layout --out build/signoff/milos_ece_a1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  frozen       4 of 4 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  slack        36 of 36 items passed, 1847 s
   PASS  gatesim      24 of 24 items passed, 2220 s
   PASS  clocks       16 of 16 items passed, 5005 s
   PASS  routing      5 of 5 items passed, 5161 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS milos_ece_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpts keep some of the groups that passed. The figures equal those of
runs 12 to 15, and the survivors are 22, 92 and 93 in both steppings.

================================ ==================== ====================
Figure                           A0                   A1
================================ ==================== ====================
setup, func, SS                  +20.6 ps             +20.6 ps
hold, func, FF / SS              +7.6 ps / +25.5 ps   +0.9 ps / +12.0 ps
setup, shift, SS                 +512.8 ps            +506.0 ps
port registers from the mean     23.8 ps              23.8 ps
clock-pin slew, TT               44.5 ps              44.5 ps
static drop, VSS                 2.66%                2.65%
mutants, all / control           29 of 30, 18 of 20   29 of 30, 18 of 20
================================ ==================== ====================

4 Not measured
==============

The A0 sign-off run took 99 minutes against 76 in run 14, and the CI run
beside it 40:43, so neither time is a figure of a run alone. The A1 sign-off
run took 86 minutes alone.
