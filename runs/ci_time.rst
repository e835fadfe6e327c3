.. ==========================================================================
.. ci_time.rst  Where the time of a CI run goes
.. ==========================================================================

=========================
CI run time
=========================

The clean CI run of the last landing took 60 minutes against an aim of 30.
The run of .ci/run below was made on a clean clone of the commit of run 11
with an empty HOME, while the whole sign-off run of run 11 used up to eight
other cores on the same machine.

1 Where the time goes
=====================

CI runs in two phases. The first runs the function checks of the sign-off
command (lock, design, bench, coverage, mutants) beside synthesis, the layout
flow to GDS and the early sign-off run on the placed design. The second runs
the sign-off command's layout checks on the routed layout beside the own
checks and the equivalence proof. The times below are from that run.

================================== ============ ===============================
Step                               Minutes      Note
================================== ============ ===============================
function checks                    14           mutants 822 s with six jobs
synthesis and layout to GDS        about 12     layout stages, eight threads
early sign-off, placed design      9            sdc, constrained, exceptions
first phase, end to end            19
layout checks, routed layout       38           routing 2,291 s, macros 1,463 s
own checks and equivalence         under 20     four at a time
whole run                          57           stopped by a fault, see below
================================== ============ ===============================

The routing check binds the second phase. It reads the layout, then runs the
deck on two tiles of the die one after the other and drills into each tile's
quarters (about 24 minutes for the first tile alone), so more jobs do not
shorten it. Nothing else in the run repeats: synthesis and the flow run once,
the own checks reuse the routed layout, and the function checks share one
build of the testbench.

2 Changes
=========

The second phase now runs its four groups side by side (``make -j 4``), which
took the own checks and the proof off the path of the routing check, and the
function checks run six mutant jobs instead of four. The idle power check
reads the hand-off's extracted parasitics, which adds the two hand-off
sessions (under a minute) to the own checks.

The run stopped with exit 2 after 57 minutes: a variable of the module proofs
had taken the name of the RTL list of the netlist proof, so ``make equiv``
could not read its sources. The fix (commit becd273) was checked by running
the second phase's own checks and proof again in the same clone.

3 Landing run
=============

The CI run of the landing of commit 8271af2, alone on the machine, passed in
2,230 s (37 minutes). A run of .ci/run on a clean clone of commit 61f6ba7
with an empty HOME, alone on the machine, passed in 32 minutes (31:59 wall
clock), and built the same final DEF and netlist, byte for byte, as the
build of runs 12 to 14. Its routing check took 1,408 s and its mutant check
328 s. The 57 minutes above were measured beside a whole sign-off run.

4 Job slots of the first phase
==============================

A run of .ci/run on a clean clone of commit f83a870 with an empty HOME
passed in 39:50, beside the A1 release run (run 15), whose remaining groups
used about two cores. The times of its files show where the first phase
waited.

======================================== ==========
Step                                     Ends at
======================================== ==========
synthesis                                10:08:18
detailed placement                       10:09:13
function checks (ci_function)            10:13:53
clock tree, 64 s of commands             10:15:09
early run on the placed design           10:15:15
detailed routing                         10:16:41
final database                           10:17:09
layout checks (ci_layout)                10:47:11
======================================== ==========

The early run started at 10:09:28, and the clock tree only when the function
checks ended, because the first phase ran with two job slots and both were
taken. The first phase now has three, so the clock tree, routing and the
layout checks can start earlier.

A run of .ci/run on a clean clone of commit 632d242, which has the change,
passed in 40:43 beside the last 40 minutes of the whole A0 run of make
signoff (run 16). Its final database was written 6:45 after the start (about
9:45 in the run above) and its first phase ended after 7:35, but its routing
check took 1,982 s against 1,408 s alone, because run 16's own routing and
constraint checks ran beside it. No run of .ci/run alone was made with the
change, so its time alone is not measured here.

5 Three first-phase jobs
========================

A run of .ci/run on a clean clone of commit 152b024 with an empty HOME passed
in 29:53. Its first phase ran alone: the final database was written 4:51
after the start and the layout checks began after 7:35. In its second phase,
trial layout and power runs of four to six threads ran beside it, up to three
at a time, while the routing check, which binds that phase, ran on its own
tiles (1,437 s, against 1,408 s in the run alone of section 3). The CI run of
the landing of the same commit, with nothing else on the machine, passed in
1,954 s (32:34).

A run of .ci/run on a clean clone of commit 0e5c1c6, which adds the
threshold recovery stage to the flow, passed in 29:58 alone on the machine,
with a routing check of 1,380 s, and built the same final DEF, byte for
byte, as the build of run 25.

A run of .ci/run on a clean clone of commit 372241a (run 30's flow), with an
empty HOME, passed in 37:18 while the whole sign-off run of A1 ran beside it
with eight jobs, and built the same final DEF, byte for byte, as the build
of run 30. Its routing check took 1,575 s. Its time alone was not measured.

A run of .ci/run on a clean clone of commit 9365a3c was started beside A1's
whole sign-off run of run 33 and stopped after 9 minutes, when the machine's
free memory fell under 2.5 GB, so that the sign-off run kept its memory. It
gave no time.

A run of .ci/run on a clean clone of commit 78f0331 (release 1.1's flow
with the simulation time limit and the A1 edit's spare choice), with an
empty HOME and alone on the machine, passed in 36:34 with exit 0; its
routing check took 1,578 s.

6 Release 1.1
=============

The CI run of the landing of commit 2f8d77d (release 1.1's files) passed in
3,070 s (51:10). A run of .ci/run on a clean clone of commit fcbc352, which
has the same design and flow files, with an empty HOME and alone on the
machine, passed in 3,188 s (53:08) with exit 0 and built the same final DEF
as run 39 (MD5 e4fa10a2...). The times of its files show where it went.

======================================== ==========
Step                                     Ends at
======================================== ==========
start                                    08:47:42
synthesis                                08:48:38
detailed placement                       08:49:37
function checks (ci_function)            08:56:34
final DEF                                08:57:51
layout checks start (ci_layout)          08:58:24
routing check, first tile                09:02:29
macro check (1,664 s)                    09:26:08
routing check, first tile's quarters     09:27:42 to 09:32:19
routing check, second tile and quarters  09:33:52 to 09:40:40
end                                      09:40:50
======================================== ==========

The routing check (2,540 s, against 1,578 s on commit 78f0331) binds the
run. The script of its first tile's first quarter was written at 09:02:32,
and the command that runs it started at 09:26:12, four seconds after the
macro check ended. Each quarter and tile then took about 1.5 minutes, one
after another. The quarter therefore waited 23:40, and started only when
the macro check ended, which points to the four job slots of ``signoff run
--only routing,macros,grid,slack -j 4`` as the cause. How the command
shares its slots between groups was not read. Estimated from these times,
the routing check would have ended near 09:17 without the wait, and the
macro check would then have bound the run at about 39 minutes. No run with
more job slots for the layout checks was made.

A third run, on a clean clone of commit 7d27fcd (the same design and flow
files) alone on the machine with an empty HOME, passed in 2,159 s (35:59)
with exit 0. Its layout checks started 8:17 into the run, against 10:42 in
the run above. The macro check took 559 s and the slack check 1,102 s, and
the routing check (1,655 s) again ended the run. Its first tile's second
quarter was written at 10:47:07, 16 minutes after the first quarter and
about when the slack check ended, so a quarter again waited for a job slot,
this time behind the slack check. Why the macro check took 1,664 s in one
run and 559 s in the other was not found.

7 Open
======

CI took 30 to 33 minutes with three first-phase jobs on the flow of run 25,
and 36 to 53 minutes on release 1.1, against the aim of 30 minutes. It is
bound by the routing check, whose quarters run one at a time and, in the
runs of section 6, waited for a job slot (23:40 in the slowest).
