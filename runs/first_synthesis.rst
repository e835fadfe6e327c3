.. ==========================================================================
.. first_synthesis.rst  Run 1, first synthesis of the full RTL
.. ==========================================================================

================================
Run 1: first synthesis, full RTL
================================

The first synthesis of every unit at LANES = 16 (make synth, SS libraries,
LVT first, 8 threads, 36 s) gave the counts below.

========================= ============= =========================
Figure                    Planned       Measured
========================= ============= =========================
cells                     72,000        103,458
flops                     16,000        27,122
clock gates                             2,098
cell area                 12,000 um2    16,771 um2
SLVT share                at most 25%   11.1%
========================= ============= =========================

The count is 44% over the plan's estimate. The largest groups of flops are the
decode-lane table copies (4,848), the emitter FIFO (4,096, for the 128 words
that the cycle model's peak of 140 nearly fills), the read-side captures
(2,653), the histogram (1,860) and the encode lanes (16 x 329). Each of them is
what the architecture asks for, so the planned size was corrected in the
specification, and the design was neither padded nor cut. The outline grows
from about 157 x 236 um to 182.09 x 273.24 um at the same 62% utilization.

The synthesis tool's own estimate missed 680 ps by 20 ps, on the stream output
registers, whose port delay counts from the ideal clock before the tree, and by
8.8 ps inside a decode lane. No path missed by far, so the tool did not relax
the clock.

Two findings were passed on. The synthesis ties the test enable of the 2,096
inferred clock gates low, so the scan swap must connect them to the scan
enable before shift mode can work; this is still open. The root clock gates
used the RVT cell, and now use the LVT one, as clock cells should.
