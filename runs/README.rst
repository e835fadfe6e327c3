.. ==========================================================================
.. README.rst  Table of layout and sign-off runs
.. ==========================================================================

==============
Milos-ECE runs
==============

1 Runs
======

Each run below was made from the committed files of the commit it names, with
the make target given. Slack is at SS with the constraints' 5% derates and
20 ps of uncertainty, in ps. The table lists every run that decided something.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 14 12 8 8 6 12 6 14 14

   * - Run
     - Stage reached
     - Make target
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - synthesis
     - synth
     - -20 (estimate)
     - not read
     - not run
     - not run
     - not run
     - 16,771 cells
     - first_synthesis.rst
   * - 2
     - detailed placement
     - placed
     - -14.6
     - -15.9
     - not run
     - 0.099 placement, 4 tracks trial route
     - not run
     - 16,771 synthesized cells, core 49,754
     - first_placement.rst
   * - 3
     - early sign-off on the placed DEF
     - early_placed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - as run 2
     - early_signoff.rst
   * - 4
     - clock tree with repair
     - cts
     - +3.0
     - 0
     - +11.5 SS, +4.8 FF
     - not run
     - not run
     - 12,103 hold cells added
     - first_clock_tree.rst
   * - 5
     - GDS, partial sign-off
     - routed
     - +3.2 (ECO, extracted); sign-off slack passed
     - 0
     - +23.0 SS, +7.3 FF
     - 0 after global-route repair
     - 0 router violations
     - 552 um2 spares, 16,920 hold cells, 591,500 components with fill
     - first_route.rst
   * - 6
     - GDS, whole sign-off run stopped at 75 minutes
     - routed
     - +10.0 (ECO, extracted); sign-off slack passed
     - 0
     - +24.1 SS, +7.9 FF
     - 0
     - 0 router violations
     - 16,765 synthesized cells, ECO added 2,179 cells
     - signoff_run6.rst
   * - 7
     - GDS, whole sign-off run stopped at 42 minutes
     - routed
     - +17.0 (sign-off, SS)
     - 0
     - +24.0 SS, +7.8 FF (sign-off)
     - 0
     - 0 router violations
     - 17,483 hold cells, ECO added 2,630 cells
     - signoff_run8.rst
   * - 8
     - GDS, whole sign-off run
     - routed
     - +9.8 (sign-off, SS)
     - 0
     - +23.0 SS, +7.1 FF (sign-off)
     - 0
     - 0 router violations
     - 18,356 hold cells, ECO added 2,615 cells, 587,945 components with fill
     - signoff_run8.rst
   * - 8a
     - GDS, sign-off slack only
     - routed (run 8's netlist, chains by clock branch)
     - +3.9 (sign-off, SS)
     - 0
     - +8.1 FF (sign-off)
     - 0
     - 0 router violations
     - 5,586 hold cells against 18,356, cell area 21,081 against 23,062
     - hold_cells.rst
   * - 9
     - GDS
     - routed
     - +11.9 (flow, SS)
     - 0
     - +21.9 SS, +7.5 FF (flow)
     - 0
     - 0 router violations
     - stream reader and reset fixes; idle ratio 7.99% on extracted parasitics
     - read_throughput.rst, reset_netlist.rst
   * - 10
     - stopped in synthesis
     - routed
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - superseded by run 11 once the builder and ingest rewrite was ready
     - none
   * - 11
     - GDS, sign-off groups
     - routed
     - +20.6 (sign-off, SS)
     - 0
     - +25.5 SS, +7.6 FF (sign-off)
     - 0
     - 0 router violations
     - 5,486 hold cells, ECO added 98 cells, cell area 17,062 at placement
     - signoff_run11.rst, hold_cells.rst
   * - 12
     - whole sign-off run, SIGNOFF PASS (commit 8271af2)
     - signoff run, -j 8 --record
     - +20.6 (sign-off, SS)
     - 0
     - +25.5 SS, +7.6 FF (sign-off)
     - 0
     - 0 router, 0 deck
     - layout of run 11, cell area 21,449 at sign-off
     - signoff_run12.rst
   * - 12b
     - testbench, power and drop groups again (testbench additions)
     - signoff run --only design,bench,coverage,mutants,gatesim and --only power,ir, --record
     - not run
     - not run
     - not run
     - not run
     - not run
     - layout of run 11
     - signoff_run12.rst
   * - 13
     - A1 ECO, whole sign-off run, SIGNOFF PASS (commit 89dfb76)
     - signoff run signoff/milos_ece_a1.toml, -j 8 --record
     - +20.6 (sign-off, SS)
     - 0
     - +12.0 SS, +0.9 FF (sign-off)
     - 0
     - 0 router, 0 deck
     - A1 of run 11, no cell added, removed, moved or resized, 108 nets rerouted
     - a1_eco.rst
   * - 14
     - whole A0 sign-off run with the release bars, SIGNOFF PASS (commit 8e9c131)
     - signoff run, -j 8 --release
     - +20.6 (sign-off, SS)
     - 0
     - +25.5 SS, +7.6 FF (sign-off)
     - 0
     - 0 router, 0 deck
     - layout of run 11, record compared 39 of 39
     - signoff_run12.rst
   * - 15
     - whole A1 sign-off run with the release bars, SIGNOFF PASS (commit 4f4bd77)
     - signoff run signoff/milos_ece_a1.toml, -j 8 --release
     - +20.6 (sign-off, SS)
     - 0
     - +12.0 SS, +0.9 FF (sign-off)
     - 0
     - 0 router, 0 deck
     - A1 of run 13, record compared 41 of 41
     - a1_eco.rst
   * - 16
     - make signoff from a clean clone, A0 and A1 to GDS, SIGNOFF PASS on both with the release bars (commit f83a870)
     - make signoff SIGNOFF_FLAGS=--release
     - +20.6 (sign-off, SS, both)
     - 0
     - +25.5 SS, +7.6 FF (A0); +12.0 SS, +0.9 FF (A1)
     - 0
     - 0 router, 0 deck
     - both final DEFs equal to runs 11 to 15, record compared 39 and 41
     - make_signoff_run16.rst
   * - 17
     - global route, seven clock tree settings on the placed release 1.0 design (copies of commit 152b024)
     - cts, global_route
     - +12.0 to -77.1 (flow, SS, after repair)
     - not read
     - +2.2 to +8.1 FF (flow)
     - not read
     - not run
     - 742 to 4,609 clk buffers against 806, none kept
     - power_recovery.rst
   * - 18
     - ECO, synthesis with a weight of power (copy)
     - finish, check_power
     - -25.5 (ECO, SS)
     - not read
     - +8.6 FF (ECO)
     - not read
     - not read
     - 472 clock gates, 79.23 mW at full load, not kept
     - power_recovery.rst
   * - 19
     - final layout, RTL enables of three groups, recovery of gates (copy)
     - finish, check_power
     - +3.0 (recovery, SS)
     - not read
     - +7.9 FF (recovery)
     - not read
     - not read
     - 6,521 hold cells, 79.20 mW at full load
     - power_recovery.rst
   * - 20
     - final layout, scan flops at RVT before the tree (copy)
     - finish, check_power
     - +3.0 (recovery, SS)
     - not read
     - +7.8 FF (recovery)
     - not read
     - not read
     - 2,126 clk buffers, 89.32 mW at full load, not kept
     - power_recovery.rst
   * - 21
     - final layout, final RTL, recovery of gates and flops (copy)
     - finish, check_power
     - +3.0 (recovery, SS)
     - not read
     - +7.6 FF (recovery)
     - not read
     - not read
     - 1,957 clk buffers, 86.92 mW at full load
     - power_recovery.rst
   * - 22
     - GDS with the placement weight, sign-off bench, slack, power, drop and electrical groups
     - routed, check_power, signoff --only
     - +2.0 (flow, SS); sign-off slack passed
     - 0
     - +6.6 FF (flow)
     - 2 tracks at global route
     - 0 router violations
     - 606 clk buffers, 74.53 mW at full load, electrical failed on 19 pins
     - power_recovery.rst
   * - 23
     - GDS, scan enable repeaters kept; A1 edit and A1 sign-off slack group
     - routed, own checks, a1_layout, signoff --only slack (A1)
     - +2.0 (flow, SS); A1 -39.3 (sign-off)
     - 0
     - +6.6 FF (flow); A1 +6.2 FF (sign-off)
     - 2 tracks at global route
     - 0 router violations
     - 74.53 mW at full load, A1 missed on evt_coded to gate_enable
     - power_recovery.rst
   * - 24
     - GDS, A1 registers keep their cells
     - routed, a1_layout
     - +2.0 (flow, SS); A1 -47.4 (flow)
     - 0
     - +6.6 FF (flow)
     - 2 tracks at global route
     - 0 router violations
     - A1 still missed on the evt_coded path
     - power_recovery.rst
   * - 25
     - GDS, whole sign-off run of A0, SIGNOFF PASS with the record renewed; A1 edit and A1 sign-off slack group
     - routed, own checks, equiv, signoff --record; a1_layout, signoff --only slack (A1)
     - +3.5 (sign-off, SS, A0 and A1)
     - 0
     - +18.6 SS, +6.2 FF (sign-off, A0 and A1)
     - 2 tracks at global route
     - 0 router, 0 deck
     - 74.53 mW at full load, 45.03 mW in sign-off's power, cell area 21,530
     - power_recovery.rst
   * - 26
     - GDS with the four-state fix and a tree skew bound of 45 ps; whole sign-off run of A0 stopped after the slack group failed; A1 sign-off slack group
     - gds, check_power, fourstate_netlist, cts_trial; signoff --record (A0, stopped), signoff --only slack (A1)
     - -0.6 (sign-off, A0, scan_in[1] path); -19.1 (A1)
     - -0.7 (A0)
     - +7.9 FF (flow)
     - 1 track at global route
     - 0 router
     - 73.77 mW at full load, 751 clock buffers
     - power_recovery.rst
   * - 27
     - GDS with floors per path for the A1 edit; whole sign-off run of A0 stopped after the slack group failed; A1 sign-off slack group passed
     - gds, check_power, own checks; signoff --record (A0, stopped), signoff --only slack (A1)
     - -0.6 (sign-off, A0, scan_in[1] path); +0.2 (A1)
     - -0.6 (A0)
     - +7.6 FF (sign-off, A1)
     - 1 track at global route
     - 0 router
     - 73.83 mW at full load
     - power_recovery.rst
   * - 28
     - GDS with hold buffers taken out of short port paths; whole sign-off run of A0 stopped after the slack group failed
     - gds, check_power, own checks; signoff --record (A0, stopped)
     - -2.5 (sign-off, A0, internal path the flow read at +3.0)
     - -2.5 (A0)
     - +7.5 FF (flow)
     - 1 track at global route
     - 0 router
     - 73.91 mW at full load, 6,821 hold cells
     - power_recovery.rst
   * - 29
     - GDS with a 6 ps recovery reserve; whole sign-off run of A0 stopped after the power goal read over its limit; A1 sign-off slack group passed
     - gds, check_power, own checks, equiv; signoff --record (A0, stopped), signoff --only slack (A1)
     - +2.8 (sign-off, A1)
     - 0
     - +7.4 FF (sign-off, A1)
     - 1 track at global route
     - 0 router
     - 74.23 mW at full load, 45.17 mW in sign-off's power (goal 45.1)
     - power_recovery.rst
   * - 30
     - GDS with the hold buffer take-back in the routed ECO; whole sign-off run of A0, SIGNOFF PASS with the record renewed; A1 whole sign-off run
     - gds, handoff_views, check_power, own checks, equiv, lef_compare; signoff --record (A0 and A1)
     - +6.5 (sign-off, SS, A0); +3.8 (sign-off slack group, SS, A1)
     - 0
     - +22.6 SS, +6.6 FF (sign-off, A0); +6.0 FF (sign-off slack group, A1); the whole A1 run failed equiv on one register and was cut off before its end
     - 1 track at global route
     - 0 router, 0 deck
     - 73.72 mW at full load, 44.90 mW in sign-off's power, cell area 21,478
     - power_recovery.rst
   * - 31
     - GDS of the corrected stream reader with the flow of run 30; A1 replayed on it
     - gds, check_power, a1_gds; signoff --only equiv,rtl (A1)
     - +9.0 (flow, SS)
     - 0
     - +6.7 FF (flow)
     - 0 at the end of global route
     - 0 router
     - 74.32 mW at full load, over the sign-off goal by estimate; A1's register compare passed
     - power_recovery.rst
   * - 32
     - GDS with the recovery's take-back by shortfall; A1 replayed on it
     - gds, check_power, a1_gds, lef_compare; signoff --only slack,power (A0), signoff --only slack,equiv (A1)
     - +9.3 (sign-off, SS, A0 and A1)
     - 0
     - +22.1 SS, +6.6 FF (sign-off, A0); +6.1 FF (sign-off, A1)
     - 0 at the end of global route
     - 0 router
     - 73.79 mW at full load, 44.75 mW in sign-off's power
     - power_recovery.rst
   * - 33
     - make signoff with the release bars from a clean clone of commit e43b9cd: A0 and A1 to GDS, own checks, both proofs, whole sign-off runs; A0 SIGNOFF PASS (29 groups); A1 SIGNOFF FAIL on one goal (109 rerouted nets, at most 108), its 29 other groups passing
     - make signoff SIGNOFF_FLAGS=--release
     - +9.3 (sign-off, SS, A0); +9.3 (sign-off, SS, A1)
     - 0
     - +22.1 SS, +6.6 FF (sign-off, A0); +6.1 FF (sign-off, A1)
     - 0 at the end of global route
     - 0 router, 0 deck
     - 73.79 mW at full load, 44.75 mW in sign-off's power, cell area 21,420
     - make_signoff_run33.rst
   * - 34
     - A1 edit with the spare choice by touched tie nets, replayed on run 32; sign-off frozen, slack, equiv and goals groups of A1 (goals of the groups left out not judged)
     - a1_gds, a1_compare, equiv_a1; signoff --only frozen,goals,slack,equiv (A1)
     - +9.3 (sign-off, SS, A1)
     - 0
     - +6.1 FF (sign-off, A1)
     - 0 at the end of global route
     - 0 router
     - 106 rerouted nets (goal at most 108), 14 and 30 spare gates, 0 layers below V1 changed
     - make_signoff_run33.rst
   * - 35
     - layout of the mended RTL (commit bc9c533) to GDS with the A1 edit; own power check failed on the clock network (1,293 clock buffers)
     - routed, handoff, check_power
     - +13.7 (routed ECO, extracted); +8.9 after recovery
     - 0
     - +25.6 SS, +7.8 FF (flow)
     - 0 at the end of global route
     - 0 router
     - 82.18 mW at full load (limit 74.7), 107 A1 nets to route, 47 spare cells
     - rtl_mend.rst
   * - 36
     - trial clock trees on run 35's placement at slew aims of 60, 70 and 75 ps, with the typical-corner slew at the register clock pins
     - cts_trial
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1,293, 797 and 723 clock buffers; 32.2, 39.3 and 42.5 ps at TT
     - rtl_mend.rst
   * - 37
     - flow from run 35's placement at slew aims of 70 and 75 ps, to GDS
     - routed, check_power
     - +14.1 and +14.1 (routed ECO, extracted)
     - 0
     - +23.8 and +23.0 SS, +7.6 and +7.3 FF (flow)
     - 0 at the end of global route
     - 0 router
     - 73.86 and 73.67 mW at full load
     - rtl_mend.rst
   * - 38
     - make signoff with the release bars from a clean clone of commit 48a8813: A0 and A1 to GDS, own checks, unit runs, both proofs, whole sign-off runs; A0 SIGNOFF PASS (29 groups); A1 sign-off not ended when recorded (23 groups passed, frozen and slack among them; clocks, routing, goals and record running)
     - make signoff SIGNOFF_FLAGS=--release
     - +8.5 (sign-off, SS, A0); A1 slack group passed, not read
     - 0
     - +24.7 SS, +7.2 FF (sign-off, A0); A1 not read
     - 0 at the end of global route
     - 0 router, 0 deck
     - 73.86 mW at full load, 44.80 mW in sign-off's power, cell area 21,295, 107 A1 nets
     - rtl_mend.rst
   * - 39
     - make signoff with the release bars from a clean clone of commit 2f8d77d (release 1.1's design and flow files): A0 and A1 to GDS, own checks, unit runs, both proofs, whole sign-off runs; A0 SIGNOFF PASS (29 groups), A1 SIGNOFF PASS (30 groups), exit 0 after 284 minutes
     - make signoff SIGNOFF_FLAGS=--release
     - +8.5 (sign-off, SS, A0); +8.5 (sign-off, SS, A1)
     - 0
     - +24.7 SS, +7.2 FF (sign-off, A0); +24.8 SS, +6.4 FF (sign-off, A1)
     - 0 at the end of global route
     - 0 router, 0 deck
     - 73.86 mW at full load, 44.80 mW in sign-off's power, cell area 21,295, 107 A1 nets
     - make_signoff_run39.rst
   * - 40
     - views of release 1.0 (commit f83a870) rebuilt from a clean clone, and its abstract compared with run 39's
     - handoff_views; compare_lef.py
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - outline, 1,153 pins and their shapes equal
     - make_signoff_run39.rst
