.. ==========================================================================
.. power_recovery.rst  Standard-cell power recovery of release 1.1
.. ==========================================================================

==================================
Release 1.1 power recovery
==================================

Release 1.1 lowers the standard-cell power of milos_ece at full load with the
pins, outline, function and timing targets of release 1.0 (commit f83a870).
Its targets are at most 74.7 mW at full load on the released workload (10%
below 82.98 mW), leakage at SS 30% below release 1.0's, and at most 45.1 mW
of standard cells in the sign-off command's own power figure (90% of 50.15
mW). Power was first broken down on the release 1.0 layout, and each change
below was judged on its own layout run. Runs 17 to 25 of the run table are
these runs.

1 Baseline
==========

The figures of release 1.0 come from its own runs: ``make check_power`` on
the layout that run 16 rebuilt, the clock report and hold causes of that
layout, and the whole sign-off run with the release bars (run 16).

=================================== ================ ==============================
Figure                              Release 1.0      Source
=================================== ================ ==============================
standard cells, full load, SS       82.98 mW         check_power
  sequential                        26.93 mW         check_power
  combinational                     35.22 mW         check_power
  clock network                     20.83 mW         check_power
  leakage                           2.48 mW          check_power
idle                                6.38 mW (7.69%)  check_power
clk latency, SS, min / mean / max   53.9 / 434.2 /   clock report
                                    457.8 ps
reg_clk mean latency, SS            355.0 ps         clock report
clock buffers                       878 BUFx12       final layout
hold cells                          5,486            hold causes
SLVT share                          15.85%           check_slvt
cell area at sign-off               21,449 um2       run 16
sign-off power_mw                   299.17 mW        run 16
sign-off macro_power_mw             249.02 mW        run 16
sign-off standard cells             50.15 mW         run 16
  clock / combinational /           13.89 / 19.93 /  run 16
  sequential                        16.33 mW
sign-off clock_latency_ns           0.391            run 16
sign-off clock_skew_ns              0.049            run 16
=================================== ================ ==============================

2 Where the power went
======================

Three causes stood out on the release 1.0 layout.

The flops are clocked far more often than their data moves. ``make
clock_activity`` counts, in the full-load activity of ``make check_power``,
the rising edges at each flop's clock pin and the changes of its output.
The flops were clocked on 38% of cycles and their outputs changed 0.093
times a cycle. Four register groups of the write path were clocked on every
cycle while their outputs rarely moved, and took a quarter of all clock
edges at flops::

   register                                flops  clocked  changes  share
   u_wr.g_lane.u_lane.accumulator           1280    1.000    0.052  11.9%
   u_wr.u_histogram.count                    768    1.000    0.019   7.2%
   u_wr.u_histogram.column                   320    1.000    0.029   3.0%
   u_wr.g_lane.u_lane.step_value             256    1.000    0.106   2.4%

Leakage is half in SLVT gates and a third in the LVT flops. The sign-off
command's per-instance power of the same layout at SS (run 12b), summed by
threshold, gave 1.30 mW of leakage in 19,858 SLVT cells, 1.17 mW in 59,536
LVT cells (0.75 mW of it in the flops) and 0.06 mW in 45,886 RVT cells. Setup slack was +9.3 ps on the flow's own
extraction after the ECO and +20.6 ps at sign-off, and most gates had far
more.

The clock network is mostly the tree above the clock gates. A report of the
clock buffers and the clock gates alone, in a session on the ECO database
with the full-load activity, gave 12.69 mW for the 878 buffers and their
nets (5.28 mW internal) and 8.14 mW for the 2,117 clock gates and their leaf
nets. Synthesis gives each set of up to 15 register bits its own gate, so the
gates are the leaves of the tree, and the buffers above them stand in nine
levels of BUFx12 with 31 mm of wire, beside 57 mm of leaf wire.

3 Attempts
==========

3.1 Clock tree settings (run 17)
--------------------------------

Seven settings of the tree builder were tried on the placed release 1.0
design (a copy of commit 152b024 with the one change each) and judged at
global route, with the release 1.0 activity on the nets that kept their
names and the clock's own activity on new ones. None was kept.

================================= ========= =========== ==================
Setting                           Buffers   Mean clk    Clock network
                                            latency     estimate
================================= ========= =========== ==================
release 1.0 (BUFx12 alone)        806       429.4 ps    20.77 mW
BUFx4 to BUFx12 as a list         4,609     495.9 ps    more buffers, later
list and 70 ps slew aim           4,287     467.2 ps    more buffers, later
buffer spacing 100 um             2,708     436.1 ps    34.72 mW
clusters of 24 sinks              903       455.5 ps    21.63 mW
BUFx8 alone                       1,058     442.9 ps    20.42 mW
BUFx16f alone                     2,097     not read    36.84 mW
                                  (both
                                  trees)
72 ps slew aim, BUFx12            742       408.5 ps    20.46 mW, setup
                                                        -77.1 ps after
                                                        repair
================================= ========= =========== ==================

No setting lowered the mean latency by more than 21 ps, and smaller buffers
only added levels.

3.2 Synthesis with a power weight (run 18)
------------------------------------------

Synthesis with a weight of power and the activity of a whole full-load run
replayed at the ports made 472 clock gates for larger sets of bits in place
of 2,115, and the layout read 79.23 mW at full load. Its setup missed by 25.5
ps after the ECO, at a clock gate whose enable the mc_wr_tready input drives
and at 263 word registers of the write FIFO, so the layout was not kept. The flop clock
activity was unchanged (38% of cycles): the weight did not find the four
groups of section 2.

3.3 RTL enables (run 19)
------------------------

The four register groups got enables of their own (specification section
14). Each 16-bit slice of a lane accumulator loads only where the word stage
can change it, each histogram counter only where its column is nonzero or
the block ends, each group of four column counts only where a bin of the
group is hit or a count must clear, and the high byte of a step value only
on an escape, a block's first step or where a nonzero byte must clear. The
equivalence checker proves the encode lane equal to the frozen RTL register
by register and the histogram equal at its ports from a reset (``make
equiv_rtl``). On the first layout with the enables of the first three groups
and the threshold recovery of section 3.5 without the flops, the accumulators were clocked on 39% of cycles, the
counters on 10% and the column counts on 20%, and the sequential group fell
from 26.93 to 24.40 mW. That layout read 79.20 mW: its new placement needed
1,035 more hold cells and more SLVT before the recovery.

3.4 Scan flops at RVT before the tree (run 20)
----------------------------------------------

With the scan flops swapped to RVT at the scan swap and repair free to move
late ones to LVT, the tree builder made 2,126 clock buffers against 883, and
the clock network rose from 20.06 to 32.09 mW (89.32 mW at full load). The
flops stay LVT until the tree and routing are done.

3.5 Threshold recovery after routing
------------------------------------

``flow/vt_recover.tcl`` runs after the routed ECO. It swaps every gate and
scan flop of the data paths whose slack exceeds a bound to its twin of the
next higher threshold, times both corners again, and takes back the swaps on
each path that ends under its floors, and those beside it: the loads of its
nets, the drivers of its cells' other inputs and the flops on the clock
leaves of its registers. On the release 1.0 ECO database it cut leakage at
SS from 2.50 to 1.78 mW with gates alone (80.27 mW at full load) and to 1.39
mW with the flops (78.87 mW), with setup at the 3 ps margin and hold at FF
from 8.1 to 7.2 ps. Its first version keyed the swaps by the names that the
timer gives, and the database escapes the brackets of register names, so no
flop swap was ever taken back and setup fell to -41.4 ps. The names now come
from the database.

3.6 Clock tree spread (runs 21 and 22)
--------------------------------------

The layout of the final RTL with the recovery (run 21) read 86.92 mW, 3.7 mW
above release 1.0, because the tree builder made 1,957 buffers. The clock
gates of many register groups (stream reader FIFO, trailer, decoder symbols,
lane delay stage) had their registers spread, so that 1,616 leaf buffers
drove one to three flops each, against 744 in run 19. The placement stage
now weighs the power of the registers' clock pins (tools/place_hook.tcl),
which lines up the registers of each clock gate. With it (run 22) the builder
made 606 buffers with 70 mm of clock wire against 82 mm, the clock network
fell to 17.30 mW and hold repair needed 4,961 cells.

The weight does not make the tree's size stable. The same flow on the RTL
with the four-state fix of section 6 (the step value's enable reading the
chosen table half only) made 2,299 buffers, and a weight of 2 gave 642
buffers on that RTL but 2,206 on the committed one. On one placement the
buffer count went from 3,446 to 1,042 and back to 2,450 as the sink cluster
diameter rose from 30 to 50 and 80 um, and without the SRAM clock lead both
placements gave about 1,060. The size of the tree therefore follows the
placement draw, and each 100 buffers cost about 1 mW at full load. No setting
tried makes it stable, and none was kept for that purpose.

3.7 Sign-off on run 22
----------------------

The sign-off command's bench, slack, power, drop and electrical groups were
run on run 22 (``--only``). Slack (36 of 36 items), power and drop passed.
The standard cells in the command's per-instance power add up to 45.03 mW
against the goal of 45.1 mW. Electrical failed::

   fail slew/func/SS: 19 pins over; worst rebuffer1278/A 0.3425 ns (at most 0.32)

Both drivers of those pins, rebuffer1277 and rebuffer1349, are inverters of
the scan enable tree that the recovery had moved from SLVT to RVT. That tree
holds a constant in func, so the flow's own slew count, made with the mode's
case analysis, did not see the nets. The repeaters of the scan enable and
test mode trees now keep their cells, and the count is made with the enables
free (run 23), although the flow's count still read no violation on run 22's
database, so the sign-off electrical group is the check that stands.

3.8 The A1 replay (runs 23 to 25)
---------------------------------

Run 23 kept the repeaters of the scan enable trees. The A1 edit then stopped
on its database, because synthesis and repair had changed what the edit
looks for: the synchronized status request drove no inverter, and the frame
clear gate of STATUS sat behind an inverter chain that repair had added. The
edit now finds that gate and its reg_wdata[0] input through repeaters, and
takes the acknowledge in true polarity where the request has no complement,
with the same 14 and 30 spare gates. The sign-off slack group of A1 then
failed::

   fail setup/func/SS: -0.039254 ns (at least 0), u_rd.u_control.evt_coded$_DFF_P_/QN
   to u_rd.u_wake.gate_enable$_DFF_P_/D; 2 of 61232 endpoints miss

The edit's wire from evt_coded to its spare OAI22 near the word counts put
14.8 fF on a flop that the recovery had moved to RVT, and its clock-to-output
grew to 183.7 ps. In run 24 the registers of the A1 edit kept their cells,
and the path still missed by 47.4 ps on the flow's own extraction, since
A0 held only 33 ps on it. Run 25 keeps 70 ps above the ECO margin on paths
from and to those registers, or their start where that was less, and the
edit takes the spares for that gate and for the pending flop beside
evt_coded. With the gate alone moved, a new path of the edit from the core
reset to the pending flop missed by 46.9 ps, and with both moved the sign-off
slack group of the A1 layout passed, at +3.5 ps of setup at SS and +6.2 ps
of hold at FF, against +0.9 ps of hold in release 1.0. The layer compare
found no difference below V1, its run on a moved cell found 14, and the edit
used 14 and 30 spare gates and three spare flops, as in release 1.0.

3.9 Clock tree skew bound (run 26)
----------------------------------

The layout of the RTL with the four-state fix of section 6 drew a tree of
2,392 buffers again. Counting the buffers below each clock gate showed where
they stood (``make cts_trial``, below). On run 25's placement, 471 buffers
stood below 58 of the 2,220 clock gates, and the others drove their
registers directly. On the new placement, 2,129 buffers stood below 271
gates, and 2,105 of the gates had been sized up to the DC clock gates, whose
clock pin takes 5.7 fF against 2.1 fF (247 on run 25's placement).

The tree builder's log gave the cause. With the bound of 30 ps, the built
tree stopped at 31.3 ps on every placement::

   [WARNING CTS-0912] The tree of clk has a skew of 31.3 ps, and routing may add 33.0 ps. That passes -max_skew.

The bound lay at the edge of what the tree reaches, and on some placements
the builder bought the last picoseconds with a level of buffers below the
small gates. With a bound of 45 ps it stops at 33 to 36 ps and keeps the
gates driving their registers. ``make cts_trial`` builds a tree on a placed
database with other options of the builder and counts its BUFx12 cells on
both clocks. The placements below are those of runs 25 and 26 and two more of
the run 26 netlist with placement seeds 2 and 3.

================================= ========= ========= ========= =========
Placement                         30 ps     40 ps     45 ps     50 ps
================================= ========= ========= ========= =========
run 25 (commit 0b5a754)           728       707       707       707
run 26 (commit 1c4493c)           2,392     751       751       751
run 26 netlist, seed 2            2,315               915
run 26 netlist, seed 3            1,017               809
================================= ========= ========= ========= =========

With the bound of 45 ps, 547 buffers stand below 75 gates on run 26's
placement. The flow now builds the tree with that bound. The port registers are
held to 34 ps of the mean at sign-off on their own, and run 26 placed them
from -18.1 to +22.8 ps at SS after the ECO. The bound narrows the spread of
the tree's size but does not remove it: on run 26's placement, a slew aim of
70 ps with the new bound gave 1,274 buffers and 75 ps gave 727, and clock gate
copies (``-clone_clock_gates``) gave 2,416. Excluding the DC clock gates from
sizing, tried as a whole flow run, gave 3,327 buffers on the clock clk alone
and was not kept.

Run 26 is the flow at commit 1c4493c. Its tree has 700 buffers on clk and 51
on reg_clk, and ``make check_power`` reads 73.77 mW at full load (sequential
22.30, combinational 33.68, clock network 17.78 mW), 1.34 mW of leakage and
5.03 mW idle (6.82%). The four-state run of its netlist passes on all three
seeds.

3.10 Sign-off of run 26 and the recovery floors (run 27)
--------------------------------------------------------

The whole sign-off run of run 26 failed one group, on a path from a scan
input that the flow read at +3.0 ps::

   fail setup/func/SS: -0.000556 ns (at least 0), scan_in[1] to u_wr.u_ingest.beat[51]$_DFF_P_/SI; 2 of 61229 endpoints miss

Sign-off counts the budgets from the register nearest the mean arrival at
one corner, and chose another register than the flow did. The recovery keeps
port paths 10 ps above the ECO's margin, but only where they started above
it, and the routed ECO had repaired them to 3 ps like every other path. The
ECO now repairs setup to 13 ps. In run 26, 77 endpoints lay under that after
the ECO, 68 of them on port paths, and the recovery takes the others back
down to 3 ps.

The sign-off slack group of A1 on run 26 failed as well::

   fail setup/func/SS: -0.019147 ns (at least 0), u_core_reset.logic_reset$_DFF_P_/QN to spare_3_4_0_flop_clk/D; 2 of 61232 endpoints miss

The edit's clear gate takes the load enable of the held status data beside
the status source, and drives a wire of 25.9 fF to the pending bit's gate
beside evt_coded. The load enable's own path to its clock gate had 98.5 ps
before the recovery and 72.0 ps after it, because the floor of the A1
registers' paths was one figure for all of them, the worst start among them
(26.2 ps), and not each path's own. With the clear gate beside the pending
flop instead, the load enable drove the long wire itself, and its clock
gate's enable missed by 100.8 ps (31 endpoints), so that edit was not kept.
The recovery now keeps each path from and to the A1 registers, and each path
to the clock gate of the held status data, 100 ps above the ECO's margin or
at its own start where that was less. 63 such paths started under 103 ps in
run 27, the lowest at 26.2 ps, and the load enable's path kept 98.6 ps.

Run 27 is the flow at commit 2805733. Its placement, tree and routing equal
run 26's byte for byte. The ECO repair reached only 4.2 ps on the scan input
path above, and the whole sign-off run of run 27 failed on it again::

   fail setup/func/SS: -0.000627 ns (at least 0), scan_in[1] to u_wr.u_ingest.beat[51]$_DFF_P_/SI; 1 of 61229 endpoints miss

The path held three hold buffers, and its hold at the fast corner had
50.6 ps to spare. Hold repair had placed them before routing, for the clock
that the tree estimate gave, and the fabric input paths had the same surplus:
five buffers and 65 to 69 ps of hold slack at FF. The routed ECO now takes
hold buffers out of each port path under its setup reserve, one at a time,
while the worst hold path through each keeps the 2 ps margin at the fast
corner without its delay, with the scan enables free. In run 28 (commit
7c979d7) it took out 274 of the 480 hold buffers on 76 port paths, the worst
port path then started the recovery at 12.5 ps, and the scan input path above
at more than 40 ps (flow's extraction).

The whole sign-off run of run 28 was stopped after its slack group failed
on an internal path::

   fail setup/func/SS: -0.002525 ns (at least 0), u_wr.g_lane[4].u_lane.start_fill[3]$_DFFE_PP_/QN to u_wr.u_output.queue_data[0][41]$_DFFE_PP_/D; 1 of 61229 endpoints miss

The flow read the same path at +3.0 ps, the recovery's floor. The two
reports agree on the clock to 2 ps, and the data path was 5.5 ps longer in
sign-off's, stage by stage a little more capacitance on each net (9.84 fF
against 9.42 fF at the AND5 output, for 2 ps). The recovery now keeps every
path 6 ps above the ECO's 3 ps margin, or at its start where that was less
(run 29, commit 1e50e62).

In the whole sign-off run of run 29 the slack group passed, at +2.8 ps in
A1's slack group, but the command's per-instance power added up to 45.17 mW
of standard cells, over the goal of 45.1 mW, with leakage 0.07 mW above run
25's, so the run was stopped. Of the 6,821 hold buffers of run 29, 6,427 had
more than 6 ps of hold to spare at the fast corner without their own delay
(the worst hold path through each, read on the routed clock). Hold repair
had placed them after the tree, on estimated wires, where the SRAM read paths
and the fabric inputs, among others, then held 30 to 127 ps more than they
needed. The routed ECO now takes every hold buffer out, one at a time, where
the worst hold path through it at either corner, with the scan enables free,
keeps 6 ps without its delay. In run 30 (commit c0f37b1) it took out 3,924
of 6,544, hold at FF stayed at 7.1 ps in the flow's report, and ``make
check_power`` fell from 74.23 to 73.72 mW at full load.

3.11 The stream reader's count and the A1 replay (run 31)
---------------------------------------------------------

A1's whole sign-off run on run 30 failed its equiv group on one register,
whose logic the metal-only edit leaves as A0 built it::

   fail registers: 1 of 27699 registers' next states differ from the synthesised netlist: u_rd.u_reader.fifo_count[2]

The stream reader formed the next row count as count_after[row_pops], an
array of three entries indexed by a two-bit input. For row_pops of 3, which
the parser never sends, the RTL read past the array and left the count
unknown, and each synthesis was free to choose it: A0's and that of the
patched RTL chose differently. count_after now has an entry for each of the
four values (commit 1062bd2), so the next count is defined for every input.

Synthesis of the corrected RTL mapped the design anew (106,271 cells against
106,085), and the A1 edit then met two structures that its script had not
seen: a hold buffer between build_coded's D pin and the threshold gate, and
no inverter on the register write strobe for the WORD_ERR clear. The script
now finds the gate behind repeaters, and takes write in true polarity
through two AND gates where no complement exists (commit 37c471e); the edit
still takes 14 and 30 spare gates. On run 31, the first layout of the
corrected RTL with the flow of run 30, A1's equiv group passed its register
compare (``signoff run signoff/milos_ece_a1.toml --only equiv``), and the
pending row was removed.

Run 31 read 74.32 mW at full load in ``make check_power`` (sequential 22.57,
combinational 34.22, clock network 17.53 mW; leakage 1.51 mW), 0.60 mW over
run 30. Runs 29 and 30 put the sign-off command's standard-cell figure at
0.609 times that of check_power, so run 31 would have read about 45.2 mW
against the goal of 45.1 mW. Its threshold recovery kept swaps from the
passes at 60 and 30 ps only; the passes at 15, 8 and 4 ps were taken back
whole.

3.12 Threshold recovery: convergence and take-back by shortfall (run 32)
------------------------------------------------------------------------

A copy of the recovery stage that printed each round of run 31 showed why
those passes were lost. Each round took back the swaps on at most 2,000 late
setup endpoints, and for the first eight rounds of the 15 ps pass more than
2,000 endpoints were late; after the 20th round 48 paths were still under
the floor, the worst at +1.0 ps against 9.0 ps, so the pass was taken back
whole. With 60 rounds of 10,000 endpoints every pass ended within its
floors, but kept only 1,148 more swaps (leakage 1.511 against 1.536 mW),
because every swapped cell of a late path went back: the passes took back
between 22% and 99% of their swaps. The recovery now takes back the swapped
cells of a late setup path one by one, slowest stage first, until their
stage delays times 0.2 (the share that the next higher threshold adds)
cover the shortfall and 1 ps, and the other late paths as before. On run
31's routed database that kept 40,682 swaps against 33,626, leakage fell to
1.378 mW, and check_power read 73.79 mW at full load.

Run 32 is the flow at commit e43b9cd, whose layout equals run 31's up to the
recovery. Its recovery report::

   bound  60.0 ps  swapped  33446  taken back   3776  worst setup    9.0 ps
   bound  30.0 ps  swapped  21644  taken back  13657  worst setup    9.0 ps
   bound  15.0 ps  swapped  30130  taken back  27836  worst setup    9.0 ps
   bound   8.0 ps  swapped  37686  taken back  37040  worst setup    9.0 ps
   bound   4.0 ps  swapped  37251  taken back  37166  worst setup    9.0 ps
   cells by threshold         L 34761 R 81338 SL 10075
   leakage at SS                 1.378 mW

``make check_power`` read 73.79 mW at full load (sequential 22.33,
combinational 33.94, clock network 17.52 mW), 1.35 mW of leakage and
5.13 mW idle (6.95%). The sign-off command's slack and power groups on run
32 (``signoff run signoff/milos_ece.toml --only slack,power``) passed, with
setup +9.3 ps at SS, hold +6.6 ps at FF, power_mw 293.80 and macro_power_mw
249.05, so 44.75 mW of standard cells (clock 12.09, combinational 18.98,
sequential 13.69 mW). A1 replayed on run 32 passed its slack and equiv
groups (setup +9.3 ps, hold +6.1 ps at FF in shift). The abstract of run 32
equals release 1.0's (``make lef_compare`` against the abstract that a
build of f83a870 on this machine wrote)::

   reference .../handoff/milos_ece.lef: size 186.354 x 277.56 um, 1153 pins, 1195 shapes on M4 M5 M8 M9
   candidate build/flow/handoff/milos_ece.lef: size 186.354 x 277.56 um, 1153 pins
   compare_lef: size, pin names, directions, uses, layers and shapes are equal

4 Review
========

The plan text and the RTL change were reviewed before the layout was judged
(Milos-ECE design review, section 2). The reader found that the recovery
left no setup slack for the spare gates that the A1 edit adds to existing
register outputs (PR-1), and that it moved the synchronizer stages to RVT
(PR-2). Paths from and to the registers of the A1 edit now keep 20 ps above
the ECO's margin, and the synchronizer stages keep their flops.

5 Result
========

Release 1.1 is the layout of commit 48a8813, which run 38, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone, built (Runs 35 to 38: escape
total and read parse start). It holds the RTL enables with the four-state
fix, the stream reader's defined count and the mends of the escape total and
the read parse start, the placement weight, the tree's skew bound of 45 ps
with a slew aim of 70 ps at the slow corner, the routed ECO with its hold
buffer take-back, and the threshold recovery with its floors, kept cells and
take-back by shortfall. The figures below come from ``make check_power``,
the own checks and the flow's reports, beside those of release 1.0 and of
run 33, the release run of the layout before the mends (commit e43b9cd).

=================================== ================ ================ ================
Figure                              Release 1.0      Run 33           Release 1.1
                                                                      (run 38)
=================================== ================ ================ ================
standard cells, full load, SS       82.98 mW         73.79 mW         73.86 mW
  sequential                        26.93 mW         22.33 mW         22.33 mW
  combinational                     35.22 mW         33.94 mW         33.26 mW
  clock network                     20.83 mW         17.52 mW         18.27 mW
leakage, full load, SS              2.48 mW          1.35 mW          1.26 mW
idle                                6.38 mW (7.69%)  5.13 mW (6.95%)  4.72 mW (6.39%)
clk buffers and clock gates         806 and 2,117    642 and 2,220    756 and 2,220
clk latency, SS, min / mean / max   53.9 / 434.2 /   56.2 / 411.0 /   29.4 / 411.3 /
                                    457.8 ps         443.2 ps         437.5 ps
skew over registers, SS             38.9 ps          51.1 ps          40.4 ps
port registers from the mean, SS    -23.3 to 15.9 ps -13.3 to 22.6 ps -15.8 to 14.3 ps
hold cells                          5,486            4,800            4,301
SLVT share                          15.85%           7.99%            7.41%
cells by threshold, L / R / SL      59,536 / 45,886  34,761 / 81,338  32,606 / 82,756
                                    / 19,858         / 10,075         / 9,237
spare cells                         2.58%            2.58%            2.59%
utilization placed                  62.5%            62.8%            62.5%
setup, SS, flow's extraction        +9.3 ps          +9.0 ps          +9.0 ps
hold, FF, flow's extraction         +8.1 ps          +6.6 ps          +7.4 ps
=================================== ================ ================ ================

The sign-off command's whole runs: release 1.0's (run 16), the A0 run
within run 33 and release 1.1's A0 run within run 38 (``--release``), which
gave SIGNOFF PASS with 29 groups, its figures compared with
runs/signoff.csv.

=================================== ================ ================ ================
Figure                              Release 1.0      Run 33           Release 1.1
                                                                      (run 38)
=================================== ================ ================ ================
power_mw                            299.17 mW        293.80 mW        293.83 mW
macro_power_mw                      249.02 mW        249.05 mW        249.03 mW
standard cells (goal at most 45.1)  50.15 mW         44.75 mW         44.80 mW
  clock / combinational /           13.89 / 19.93 /  12.09 / 18.98 /  12.51 / 18.59 /
  sequential                        16.33 mW         13.69 mW         13.70 mW
setup, func, SS                     +20.6 ps         +9.3 ps          +8.5 ps
hold, func, SS and FF               +25.5, +7.6 ps   +22.1, +6.6 ps   +24.7, +7.2 ps
hold, shift, FF                     not read         +6.6 ps          +7.2 ps
setup, shift, SS                    +512.8 ps        +496.9 ps        +488.6 ps
port registers from the mean        23.8 ps          18.2 ps          16.5 ps
clock slew at registers, TT         44.5 ps          44.9 ps          47.8 ps
clock_latency_ns, clock_skew_ns     0.391, 0.049     0.373, 0.063     0.384, 0.048
static drop, VDD and VSS            2.29%, 2.66%     2.27%, 2.65%     2.28%, 2.65%
cell area                           21,449 um2       21,420 um2       21,295 um2
=================================== ================ ================ ================

The A0 run's group lines in run 38::

   PASS  lock, size, structure, bench, design, coverage, crossings, equiv,
         grid, lvs, placement, power, electrical, parasitics, slack,
         corners, rtl, macros, ir, gatesim, drc, mutants, exceptions, sdc,
         constrained, clocks, routing, goals, record
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS milos_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS is u_wr.g_lane[10].u_lane.word[23] to
u_wr.u_fifo.g_row[13].g_bank[5].word[23] (+8.5 ps), and the worst hold at
FF is u_control.u_status_source.wr_coded_count[14] to the scan input of
held_wr_raw[13] (+7.2 ps, func and shift). The mutant check caught 29 of 30
and 17 of 20. The final netlist is proved equal to the RTL (``make equiv``),
the four-state run of it passes on all three seeds, and the own checks pass.

Against the targets of release 1.1: standard cells at full load 73.86 mW
against at most 74.7 mW (11.0% below 82.98 mW); the sign-off goal 44.80 mW
against at most 45.1 mW; leakage 1.26 mW, 49.2% below 2.48 mW (target at
least 30%); idle 4.72 mW against 1.0's 6.38 mW; every target of the
specification within its limit in the A0 run above; and flow/pins.tcl and
the outline as in release 1.0. Run 39 rebuilt the same layout byte for
byte from a clean clone and gave SIGNOFF PASS on A0 and A1 with the release
bars, with the same A0 figures, and its abstract equals that of release 1.0
rebuilt from its commit (run 40; Runs 39 and 40: release 1.1 from a clean
clone).

6 Open
======

These items stand for release 1.1.

- The size of the clock tree still follows the placement: at the skew bound
  of 45 ps the four placements of section 3.9 gave 707 to 915 buffers, run
  32 642, and the placement of the mended RTL 1,293 at a slew aim of 60 ps
  and 797 at 70 ps (Runs 35 to 38: escape total and read parse start). The
  power targets are met with 0.84 mW at full load and 0.30 mW in the sign-off
  command's power to spare in release 1.1.
- The flow's extraction reads setup up to 5.5 ps better than sign-off's, which
  the recovery's 6 ps reserve covers only as far as run 28 showed. A0's setup
  at sign-off (+8.5 ps) is far below release 1.0's +20.6 ps, because the
  recovery spends the slack down to its floors.
- The share of 0.2 that the take-back by shortfall assumes for a cell's delay
  gain from the next higher threshold is a figure of judgement, not read from
  the libraries cell by cell; where it is too low for a path, the next round
  takes more cells back.
- The stream reader's count change is not proved to keep A0's function: the
  comparison with the reader before it ended INCONCLUSIVE on the unknown bit,
  and the refill's bound on row_pops was not proved (specification, section
  14). The bench and the proof of the final netlist against the changed RTL
  pass.
- The flow's slew count did not see the 19 pins of run 22 that sign-off
  found, so the sign-off electrical group is the check of slews.
