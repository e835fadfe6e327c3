.. ==========================================================================
.. register_pairing.rst  Emitter flags paired wrongly by the register check
.. ==========================================================================

=================================================
Register check: the emitter's placement flags
=================================================

Up to run 8 the sign-off configuration listed the emitter and its FIFO as
retimed, because the register-by-register check against the RTL found 4,124
next states different while the equivalence checker proved the final netlist
equal to the RTL. No synthesis step was known to move these registers, and
the register record of synthesis lists every one of them as kept, with its
name and polarity.

1 Cause
=======

The check reads the RTL with Yosys. The emitter copied a whole unpacked array
of one-bit flags in one statement (``placed <= token_valid[5];``), and that
reader turns such a copy into one flat vector with the element order reversed,
so that element p of the RTL became bit 27 - p. Synthesis names flop p
``placed[p]``, so the check paired flag p with flag 27 - p. Every FIFO word's
load enable reads the flags, so the words differed too: 28 flags and
16 x 8 x 32 word bits, 4,124 registers, the figure of the report.

A four-flag case showed the same order: the reader wrote ``q[0]`` from
``whole[3]`` while synthesis drove ``q[0]`` from ``whole[0]``. Arrays copied
element by element in a loop keep their indices in both, which is why the
other flag arrays of the design paired correctly.

2 Fix and result
================

The emitter copies the flags one by one in a loop (commit f269d4b), and the
[[retimed]] entry is removed. Synthesis of the changed RTL gives a netlist
identical byte for byte to that of the unchanged RTL, and the equivalence
checker proves it equal to both RTL versions. The check was run on that
synthesized netlist through a configuration copy whose layout is the netlist
written unplaced.

.. code-block:: text

   before  FAIL  rtl  5 of 6 ... 4124 of 27159 registers' next states differ from the RTL: u_wr.u_emitter.placed[0] ...
   after   PASS  rtl  7 of 7 items passed, 1297 s

In the passing run 26,987 of 27,159 next states and all outputs and macro
inputs are proved, and 172 points rest on random runs with no difference in
64 runs of 20,000 cycles (150 of them histogram column bits).

3 Open
======

Three more whole-array copies stand in the RTL (the emitter's select, the
histogram's column and the refill's stage window and index). Their names
differ between the reader and synthesis, so the check pairs them by function
and nothing fails. A loop over a two-dimensional array reversed the inner
index in a small case of the reader, so they are left as written.
