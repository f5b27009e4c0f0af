Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, from placement parasitics unless the stage says otherwise. Hold is at FF. Area is the
standard-cell area of the level (partitions and macros left out at the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Netlist
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - spb_slice a0
     - detailed placement
     - 10,991 cells
     - +47.4
     - 0
     - -15.6 (before hold repair)
     - none at global route
     - not routed
     - 50.2% utilization
     - 001_first_placement.rst
   * - 2
     - spb_slice b0
     - detailed placement
     - 10,991 cells
     - +68.4
     - 0
     - not run
     - none at global route
     - not routed
     - 56.1% utilization
     - 001_first_placement.rst
   * - 3
     - spb_top a0
     - detailed placement
     - 98,040 cells
     - -722.9
     - -33.0
     - not run
     - 16% of the die at a 34.56 um spine, none at 43.2 um
     - not routed
     - 15,049 um2
     - 001_first_placement.rst
   * - 4
     - spb_top a0
     - detailed placement
     - 98,312 cells
     - -74.8
     - -2.36
     - not run
     - not judged
     - not routed
     - 14,990 um2
     - 002_top_placement.rst
   * - 5
     - spb_top a0
     - detailed placement
     - 98,312 cells
     - -56.4
     - -1.55
     - not run
     - not judged
     - not routed
     - 14,990 um2
     - 002_top_placement.rst
   * - 6
     - spb_top a0
     - detailed placement
     - 95,592 cells
     - -64.2
     - -1.20
     - not run
     - not judged
     - not routed
     - 14,600 um2
     - 002_top_placement.rst
   * - 7
     - spb_top a0
     - detailed placement
     - 95,592 cells
     - -82.2
     - -2.08
     - not run
     - not judged
     - not routed
     - 14,600 um2
     - 002_top_placement.rst
   * - 8
     - spb_top a0
     - detailed placement
     - 95,592 cells
     - +14.1
     - 0
     - not run
     - not judged
     - not routed
     - 39.7% of the spine
     - 002_top_placement.rst
   * - 9
     - spb_slice a0
     - detailed placement
     - 10,810 cells
     - +93.6
     - 0
     - not run
     - not judged
     - not routed
     - 49.4% utilization
     - 002_top_placement.rst
   * - 10
     - spb_slice a0
     - routed, whole sign-off
     - 10,810 cells
     - +10.9 (sign-off)
     - 0
     - +3.7 (sign-off)
     - none
     - 4 router markers (M4 spacing)
     - 77.4% with macros
     - 003_partition_signoff.rst
   * - 11
     - spb_slice a0
     - routed, whole sign-off
     - 10,810 cells
     - +6.5 (sign-off)
     - 0
     - +11.4 (sign-off)
     - none
     - 0 router markers
     - 77.4% with macros
     - 003_partition_signoff.rst
   * - 12
     - spb_top a0
     - routed, sign-off stopped
     - 95,592 cells
     - -41.4
     - -0.43
     - +2.9 (FF)
     - none against real capacity
     - 0 router markers
     - 81% with partitions
     - 004_top_route.rst
   * - 13
     - spb_slice a0
     - routed
     - 10,810 cells
     - +8.1 (routed)
     - 0
     - +12.5 (routed)
     - none
     - 0 router markers
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 14
     - spb_top a0
     - detailed placement
     - 95,244 cells
     - -350.0
     - -18.7
     - not run
     - not run
     - not routed
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 15
     - spb_top a0
     - placement, three trials
     - 95,244 cells
     - +29.4 best (timing-driven first pass)
     - 0
     - not run
     - not run
     - not routed
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 16
     - spb_top a0
     - detailed route, stopped
     - about 95,000 cells
     - -158.7 (global route, repaired)
     - -22.7
     - -3.5 (global route)
     - 11% of the die over what detailed routing can fill
     - 4,900 after five iterations
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 17
     - spb_top a0
     - global route, four trials
     - 94,739 cells
     - +41.6 (placement, first pass by wire length)
     - 0
     - not run
     - none reported for the kept placement
     - not routed
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 18
     - spb_top a0
     - routed
     - 94,739 cells
     - +10.7 (routed)
     - 0
     - -5.1 (routed)
     - none
     - 0 router markers
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 19
     - spb_slice a0, spb_top a0
     - partition routed; top hold ECO stopped
     - 10,810 and 94,739 cells
     - partition +15.4 (routed)
     - 0
     - partition +9.5 (routed)
     - none
     - top ECO: about 215 shorts on M7
     - partition 54.4% (routed)
     - 005_review_fixes_and_closure.rst
   * - 20
     - spb_top a0
     - routed
     - 94,739 cells
     - -17.3 (routed)
     - -0.03
     - +11.5 (routed)
     - none
     - 0 router markers
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 21
     - spb_top a0
     - routed, GDS, whole sign-off
     - 94,739 cells
     - +2.5 (routed)
     - 0
     - +15.2 (routed)
     - none
     - 0 router markers
     - not measured
     - 005_review_fixes_and_closure.rst
   * - 22
     - spb_slice a0
     - routed, GDS, whole sign-off
     - 10,810 cells
     - +14.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - 0 router markers, DRC pass
     - partition 54.3% (routed floorplan check)
     - 006_top_eco_and_signoff.rst
   * - 23
     - spb_top a0
     - routed, ECO, GDS, whole sign-off
     - 94,739 cells
     - +2.5 (routed)
     - 0
     - +15.2 (routed)
     - none
     - 0 router markers
     - not measured
     - 006_top_eco_and_signoff.rst
   * - 24a
     - spb_top a0
     - routed, GDS (slew repair at global route)
     - 94,739 cells
     - +10.8 (routed)
     - 0
     - +15.8 (routed)
     - none
     - 0 router markers
     - not measured
     - 006_top_eco_and_signoff.rst
   * - 24b
     - spb_top a0
     - routed, GDS (slew repair within 30%)
     - 94,739 cells
     - -31.9 (routed)
     - -0.08
     - +14.9 (routed)
     - none
     - 0 router markers
     - not measured
     - 006_top_eco_and_signoff.rst
   * - 25
     - spb_top a0
     - routed, GDS (slew and load repair at global route, as run 24a)
     - 94,739 cells
     - +10.8 (routed)
     - 0
     - +15.8 (routed)
     - none
     - 0 router markers
     - 19,639 um2
     - 007_top_whole_signoff.rst
   * - 26
     - spb_top a0
     - whole sign-off of run 25: 22 checks pass, size, rtl and electrical open, 4 audit checks timed out
     - 94,739 cells
     - +11.4 (sign-off)
     - 0
     - +12.7 (sign-off)
     - none
     - 0 (sign-off DRC)
     - 19,639 um2
     - 007_top_whole_signoff.rst
   * - 28
     - spb_slice a0
     - whole sign-off of run 22's layout with the new testbench runs: SIGNOFF PASS, 27 checks
     - 10,810 cells
     - +14.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - 0 (sign-off DRC)
     - 3,075 um2
     - 007_top_whole_signoff.rst
   * - 27
     - spb_top a0
     - clocks, sdc, constrained and exceptions alone with tripled time-outs, on run 25's layout: not ended at landing
     - 94,739 cells
     - not reached
     - not reached
     - not reached
     - none
     - not run
     - 19,639 um2
     - 007_top_whole_signoff.rst
   * - 29
     - spb_top a0
     - early sign-off of run 25's DEF (ideal clocks, no parasitics): sdc, constrained and exceptions pass
     - 94,739 cells
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 19,639 um2
     - 007_top_whole_signoff.rst
   * - 30
     - spb_top a0
     - design and bench checks alone on the new testbench runs: 16 of 16 pass
     - RTL
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not measured
     - 007_top_whole_signoff.rst
   * - 31
     - spb_top a0
     - clocks, sdc, constrained and exceptions alone with tripled time-outs, on run 25's layout: sdc, constrained and exceptions pass; clocks fails, 32 port registers up to 64.5 ps from the mean at SS
     - 94,739 cells
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 19,639 um2
     - 008_audit_eco_make_signoff.rst
   * - 32
     - spb_top a0
     - ECO repair of 126 nets over a limit on run 25's routed layout: router stuck at 6 to 85 violations under partition 3's pins, stopped
     - 94,739 cells
     - not reached
     - not reached
     - not reached
     - none
     - 36 router markers when stopped
     - not measured
     - 008_audit_eco_make_signoff.rst
   * - 33
     - both, a0
     - make signoff from a clean clone of commit 6b40de9: layouts equal to runs 22 and 25; partition SIGNOFF PASS, top SIGNOFF OPEN (24 pass); audit step stopped
     - 10,810 and 94,739 cells
     - +14.6 and +11.4 (sign-off)
     - 0
     - +9.9 and +12.7 (sign-off)
     - none
     - 0 (sign-off DRC)
     - 3,075 and 19,639 um2
     - 008_audit_eco_make_signoff.rst
   * - 34
     - spb_top a0
     - ECO repair of the same nets with the new cells 10 um clear of the partitions' south edges: routed clean in two rounds
     - 94,739 cells
     - +12.4 (routed)
     - 0
     - +15.8 (routed)
     - none
     - 0 router markers
     - 19,661 um2
     - 008_audit_eco_make_signoff.rst
   * - 35
     - spb_top a0
     - layout and timing checks of the sign-off on run 34's layout: no pin over a slew or load limit; 11 checks pass, DRC and LVS among them
     - 94,739 cells
     - +11.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - none
     - 0 (sign-off DRC)
     - 19,661 um2
     - 008_audit_eco_make_signoff.rst
   * - 36
     - spb_slice a0
     - routed in the wide outline (122.688 x 102.330 um), MAC input hold margin 20 ps
     - 10,810 cells
     - +20.1 (routed)
     - 0
     - +4.4 (routed)
     - none
     - 0 router markers
     - 49.2% utilization
     - 009_final_outline.rst
   * - 37
     - spb_top a0
     - routed on run 36 with the lanes' ready register (first form); stopped before the ECO
     - 95,326 cells
     - -56.5 (routed)
     - -7.23
     - -26.5 (routed)
     - none
     - 0 router markers
     - not kept
     - 009_final_outline.rst
   * - 38
     - spb_top a0
     - routing on run 36 with the second lane form; 187 MAC inputs hold-buffered, router stalled at about 690 violations (622 M7 shorts); stopped
     - 97,419 cells
     - -78.5 (global route)
     - -1.19
     - +4.1 (global route)
     - none
     - about 690
     - not kept
     - 009_final_outline.rst
   * - 39
     - spb_slice a0
     - routed with 40 ps of MAC input hold margin; the layout of the flow
     - 10,810 cells
     - +18.3 (routed)
     - 0
     - +2.7 (routed)
     - none
     - 0 router markers
     - 49.6% utilization
     - 009_final_outline.rst
   * - 40
     - spb_top a0
     - routing on run 39 with the MAC port nets held at the clock tree stage only; three port nets still buffered at routing, router stalled at about 690; stopped
     - 97,419 cells
     - -121.8 (global route)
     - -6.68
     - +8.6 (global route)
     - none
     - about 690
     - not kept
     - 009_final_outline.rst
   * - 41
     - spb_top a0
     - routed on run 39 with the port nets held at every stage; the ECO stopped on the held net of a port input within 10 ps of hold
     - 97,419 cells
     - -49.3 (routed)
     - -1.51
     - +8.1 (routed)
     - none
     - 0 router markers
     - not kept
     - 009_final_outline.rst
   * - 39
     - spb_slice a0
     - whole sign-off on run 39's layout: SIGNOFF PASS, 29 checks
     - 10,810 cells
     - +20.5 (sign-off)
     - 0
     - +2.9 (sign-off)
     - none
     - 0 (sign-off DRC)
     - 3,051 um2
     - 009_final_outline.rst
   * - 42
     - spb_top a0
     - one ECO round with setup repair on run 41; whole sign-off (below)
     - 97,419 cells
     - -44.8 (routed)
     - -0.93
     - +7.1 (routed)
     - none
     - 0 router markers
     - see sign-off
     - 009_final_outline.rst
   * - 43
     - spb_top a0
     - trial: both heads registered in each lane; stopped at routing
     - 99,694 cells
     - -210.2 (global route)
     - -24.1
     - +12.2 (global route)
     - none
     - not routed
     - not kept
     - 009_final_outline.rst
   * - 44
     - spb_slice b0, spb_top b0
     - partition b0 from run 39's netlist routed clean; top b0 failed global routing (14% of the die over its tracks)
     - 10,810 cells
     - +21.8 (partition, routed)
     - 0
     - +9.6 (partition, routed)
     - top: up to 150% near x = 180 um
     - 0 (partition)
     - 55.4% utilization (partition)
     - 009_final_outline.rst
   * - 42
     - spb_top a0
     - whole sign-off started on run 42's layout, stopped at the landing after 7 checks: lock, design, size, structure, crossings, equiv and placement pass, rtl open under its row
     - 97,419 cells
     - -44.8 (flow), -36.1 (flat)
     - -0.93
     - +7.1 (flow), +4.6 (flat)
     - none
     - not reached
     - not recorded
     - 009_final_outline.rst
   * - 45
     - spb_slice a0, spb_top a0
     - the flow of run 42 rebuilt on a fresh machine: the same partition (final DEF of run 39) and the same top at every stage to routing
     - 97,419 cells
     - -342.4 (global route), -121.8 (repaired), -49.3 (routed)
     - -1.51 (routed)
     - +8.1 (routed)
     - 3,827 gcell edges over capacity, at x = 350 to 500 um
     - 0 router markers
     - not kept
     - 010_routability_closure.rst
   * - 46
     - spb_top a0
     - second placement pass driven by routability as well as timing; routed, one ECO round, GDS
     - 97,419 cells
     - -86.3 (global route, repaired), +5.9 (routed and after the ECO)
     - 0
     - +10.4 (routed and after the ECO)
     - 3,862 gcell edges over capacity at global route
     - 0 router markers after routing and after the ECO
     - 1025.136 x 147.690 um, 151,402 um2
     - 010_routability_closure.rst
   * - 47
     - spb_slice b0, spb_top b0
     - b0 from run 46's netlist; the top placed twice as a0; both routed, the top's ECO round, GDS; pin comparison passes at both levels
     - a0's netlists, buffers taken out
     - +18.8 (partition), +7.8 (top after the ECO)
     - 0
     - +9.4 (partition), +11.7 (top)
     - top: 4,132 gcell edges over capacity at global route (repaired)
     - 0 router markers
     - partition 55.6%; top 1025.136 x 142.020 um, 145,590 um2
     - 010_routability_closure.rst
   * - 48
     - spb_slice a0 and b0, spb_top a0 and b0
     - sign-off runs: partition a0 SIGNOFF PASS; partition b0 29 checks pass and record fails (no b0 row yet); the top's whole run with five times the time-outs stopped before extraction; runs of some checks only on both tops pass slack, ir, routing and the rest but port buffers
     - as runs 46 and 47
     - top a0 +3.6, b0 +0.5 (sign-off timing, partial)
     - 0
     - top a0 +7.2, b0 +10.0 (sign-off timing, partial)
     - none
     - routing check passes
     - as runs 46 and 47
     - 010_routability_closure.rst
   * - 49 to 59
     - spb_top a0
     - placement to global route, eleven placements of the mended admission (five RTL structures, four
       placement settings, one start from run 46's placement); none routed (run 59 stopped in detailed
       routing at 1,035 violations)
     - 103,275 cells (commit 59d9a15's structure in run 52), against 97,419
     - best -256.2 (run 59, global route, repaired); -361.7 (run 52)
     - -83.6 (run 52, global route, repaired)
     - +24.6 (run 52)
     - 12% to 19% of the die over 115% of its tracks; 27,566 tracks of horizontal overflow (run 52) against
       3,244 (run 46)
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 011_admission_mend_layout.rst
   * - 60
     - spb_top a0 (RTL checks), spb_slice a0 and b0
     - sign-off runs on the mended RTL: the top's lock, design, bench, coverage and mutants pass (96.7% and
       100%, one survivor); partition b0 29 checks pass and record fails (four figures missing from the
       table); partition a0 26 pass, coverage, mutants and gate simulation fail on a testbench state since
       undone
     - commit 59d9a15; partitions as run 48
     - partition a0 +20.5, b0 +19.1 (sign-off)
     - 0
     - partition a0 +2.9, b0 +9.6 (sign-off)
     - none
     - partition routing check passes
     - as run 48
     - 011_admission_mend_layout.rst
   * - 61
     - spb_slice a0 and b0
     - whole sign-off runs with --record on the mended RTL: SIGNOFF PASS (a0 28 checks, b0 29)
     - commit 8a1f53f; partitions as run 48
     - partition a0 +20.5, b0 +19.1 (sign-off)
     - 0
     - partition a0 +2.9, b0 +9.6 (sign-off)
     - none
     - partition routing check passes
     - as run 48
     - 012_partition_signoff_and_top_trials.rst
   * - 62
     - spb_top a0
     - the admission held to a region at x = 60 to 460 um (not committed)
     - commit 8a1f53f
     - -1,521 (placement)
     - -
     - -
     - routing estimate 11 times the target in the worst 1%
     - stopped at placement
     - 1025.136 x 147.690 um, 151,402 um2
     - 012_partition_signoff_and_top_trials.rst
   * - 63
     - spb_top a0
     - second placement pass by routability alone (not committed)
     - commit 8a1f53f
     - -343.8 (global route, repaired)
     - -
     - +13.9 (global route, repaired)
     - 36,329 tracks of overflow
     - stopped in detailed routing
     - 1025.136 x 147.690 um, 151,402 um2
     - 012_partition_signoff_and_top_trials.rst
   * - 65
     - spb_top a0
     - global route, stopped on overflow
     - 107,015 cells (reserve check read from the heads' pool)
     - -150.4 (placement); -19.6 (clock tree, repaired)
     - -18.8 (placement)
     - +5.1 (clock tree)
     - 48,406 tracks over 115%; 2,052 nets across x = 381 um against 1,680 tracks
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 66
     - spb_top a0
     - placement (comparison only)
     - RTL of 90f41bc, before the admission mend
     - +61.2
     - 0
     - -
     - 1,693 nets across x = 381 um
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 67
     - spb_top a0
     - placement
     - run 65 with the admission's per-port registers held in port order (not committed)
     - -444.2
     - -265.3
     - -
     - 2,440 nets across x = 381 um, 3,559 across x = 550 um
     - stopped at placement
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 68
     - spb_slice a0
     - sign-off mutant check (partial)
     - RTL, the partition's testbench with the bank check
     - -
     - -
     - -
     - -
     - -
     - -
     - 013_reserve_check_and_spine_cuts.rst
   * - 69
     - spb_top a0
     - sign-off's RTL checks (lock, design, bench, coverage, mutants; partial)
     - RTL of 1120a19, testbench of ffc73f7
     - -
     - -
     - -
     - -
     - -
     - -
     - 013_reserve_check_and_spine_cuts.rst
   * - 70
     - spb_top a0
     - global route, stopped on overflow after repair
     - 103,378 cells (lone port check without the limit shift; not committed)
     - -179.8 (placement); +23.4 (clock tree); -427.5 (global route)
     - -43.7 (placement)
     - -6.1 (global route, SS)
     - 37,842 tracks over 115%; after repair 1,823 nets across x = 381 um against 1,756 tracks
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 71
     - spb_top a0
     - placement
     - 102,899 cells (class compares against all eight totals; not committed)
     - -371.1
     - -98.6
     - -
     - 1,894 nets across x = 381 um
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 72
     - spb_top a0
     - placement
     - 108,605 cells (runs 70 and 71 together; not committed)
     - -446.6
     - -89.3
     - -
     - 1,972 nets across x = 381 um
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 013_reserve_check_and_spine_cuts.rst
   * - 73
     - spb_slice a0 and b0
     - routed, GDS and views
     - 10,810 cells (unchanged)
     - +13.2 (a0), +11.7 (b0), routed in the flow
     - 0
     - +6.9 (a0), +9.9 (b0) at FF
     - none
     - 0
     - 122.688 x 102.330 um (a0), 122.688 x 96.660 um (b0)
     - 014_m6_bands_and_top_timing.rst
   * - 74
     - spb_top a0
     - routed, ECO, GDS
     - 107,015 cells (commit e5ccea7)
     - -317.8 (placement); +22.5 (clock tree); -277.3 (global route, repaired); -142.5 (routed); -138.8 (after the ECO)
     - -86.9 (placement); -37.2 (routed); -60.0 (after the ECO)
     - +9.6 at SS, +3.2 at FF (routed)
     - 36,216 tracks over 115%, no line short of tracks
     - 0 (26 iterations)
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 75
     - spb_top a0
     - global route, stopped on overflow
     - 105,262 cells (three-operand compares; not committed)
     - -400.9 (placement); -204.7 (clock tree)
     - -130.9 (placement)
     - -
     - 81,261 tracks over 115%
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 76
     - spb_top a0
     - routed, ECO, GDS
     - 105,497 cells (synthesis at a 25% derate, commit feadb30)
     - -249.0 (placement); -9.9 (clock tree); -232.0 (global route, repaired); -118.3 (routed and after the ECO)
     - -45.1 (placement); -15.6 (routed); -15.8 (after the ECO)
     - +9.2 at SS, +7.5 at FF (after the ECO)
     - 26,429 tracks over 115%
     - 0 (25 iterations); 0 after the ECO
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 77
     - spb_top a0
     - detailed route, stopped
     - 105,497 cells (run 76 at the router's high effort; not committed)
     - -28.0 (placement); -40.5 (clock tree); -408.8 (global route, repaired)
     - -0.2 (placement); -256.8 (global route)
     - -
     - -
     - 694 at the 7th iteration
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 78
     - spb_top a0
     - routed repair on run 74's ECO, stopped
     - as run 74 (not committed)
     - -138.8 (unchanged)
     - -60.6
     - -
     - -
     - -
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 79
     - spb_top a0
     - global route, stopped
     - 104,774 cells (drop shares and classes registered in the decision cycle; not committed)
     - -388.7 (placement); -378.1 (clock tree); -513.9 (global route)
     - -129.2 (placement)
     - -
     - 24,856 tracks over 115%
     - not routed
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 80
     - spb_top a0
     - routed
     - 105,497 cells (run 76 with a clock chain at the root; not committed)
     - +13.9 (clock tree); -168.9 (global route, repaired); -94.0 (routed)
     - -106.4 (global route); -16.1 (routed)
     - +4.4 at SS, -8.1 at FF (routed)
     - -
     - 0 (25 iterations)
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 81
     - spb_top b0
     - routed, ECO, GDS
     - a0's routed netlist of run 76
     - -196.1 (global route, repaired); -107.0 (routed); -105.5 (after the ECO)
     - -20.3 (after the ECO)
     - +14.5 at SS, +5.6 at FF
     - -
     - 0; 0 after the ECO
     - 1025.136 x 142.020 um, 145,590 um2
     - 014_m6_bands_and_top_timing.rst
   * - 82
     - spb_top a0
     - detailed route, stopped
     - 106,317 cells (runs 79 and carry-save class rooms; not committed)
     - -168.2 (placement); -132.0 (clock tree); -512.0 (global route)
     - -20.4 (placement)
     - -
     - 31,171 tracks over 115%
     - 109 at the end of detailed routing
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 83
     - spb_top a0
     - second ECO round, not kept
     - as run 76
     - -161.8 (after the second round)
     - -16.9
     - +9.3 at SS, +7.3 at FF
     - -
     - 0 after three passes
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 84
     - spb_top a0
     - routed
     - as run 76 (clock tree under a 110 ps skew bound; not committed)
     - +4.1 (clock tree); -176.2 (global route, repaired); -84.0 (routed)
     - -110.1 (global route); -15.3 (routed)
     - +30.6 at SS, -4.1 at FF (routed)
     - -
     - 0
     - 1025.136 x 147.690 um, 151,402 um2
     - 014_m6_bands_and_top_timing.rst
   * - 85
     - spb_slice a0
     - sign-off, whole run not ended
     - 10,810 cells
     - +13.7 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - none
     - 0 (sign-off routing)
     - 122.688 x 102.330 um, 12,555 um2
     - 014_m6_bands_and_top_timing.rst
   * - 86
     - spb_slice b0
     - sign-off, whole run not ended
     - a0's routed netlist
     - +14.5 (sign-off)
     - 0
     - +9.7 at FF (sign-off)
     - none
     - 0 (sign-off routing)
     - 122.688 x 96.660 um, 11,859 um2
     - 014_m6_bands_and_top_timing.rst
   * - 87
     - spb_slice a0
     - SIGNOFF PASS, 28 checks, whole run with --record (run 85 again)
     - 10,810 cells
     - +13.7 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - none
     - 0 (sign-off routing)
     - 122.688 x 102.330 um, 12,555 um2
     - 015_top_setup_causes.rst
   * - 88
     - spb_slice b0
     - SIGNOFF PASS, 29 checks, whole run with --record (run 86 again)
     - a0's routed netlist
     - +14.5 (sign-off)
     - 0
     - +9.7 at FF (sign-off)
     - none
     - 0 (sign-off routing)
     - 122.688 x 96.660 um, 11,859 um2
     - 015_top_setup_causes.rst
   * - 89
     - spb_top a0
     - clock tree from run 76's placement, 100 ps skew bound (not committed)
     - as run 76
     - -301.9 before repair (run 76: -308.1)
     - -105.2 before repair
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 90
     - spb_top a0
     - placement with the admission's cones in a region, stopped after the clock tree (not committed)
     - as run 76
     - -682.0 and -784.4 (placement); -1,384.1 and -2,284.0 (clock tree, before repair)
     - -82.3 and -92.2 (placement)
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 91
     - spb_top a0
     - placement with the user lane in a region over the centre pins (not committed)
     - as run 76
     - -355.5 (placement); -143.5 (clock tree)
     - -98.4 (placement)
     - +2.9 at FF (clock tree)
     - global routing stopped: 16% of the die over capacity
     - -
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 92
     - spb_top a0
     - run 76's global placement, the user lane moved into its region, global route (not committed)
     - as run 76
     - -148.9 (placement); -24.5 (clock tree); -299.3 (global route, repaired; run 76: -232.0)
     - -143.4 (global route, repaired)
     - -3.5 at FF (global route, repaired)
     - none; 13% of the die over 115%
     - not routed
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 93
     - spb_top a0
     - the routed clock tree of run 76 retuned with skew on purpose (not committed)
     - as run 76
     - -101.2 with 45 ps (-135.2 before, same timing); admission's worst -91.2 against -83.4
     - -15.1
     - +7.6 at SS, +6.9 at FF
     - -
     - 0
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 94
     - spb_top a0
     - sign-off electrical and constraint audit on run 76 (partial)
     - as run 76
     - -
     - -
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 015_top_setup_causes.rst
   * - 95
     - spb_top b0
     - sign-off layout and timing checks on run 81 (partial)
     - a0's routed netlist of run 76
     - -110.9 (sign-off), 440 ends
     - -14.88 (sign-off)
     - +2.8 at FF (sign-off)
     - -
     - 0 (sign-off routing)
     - 1025.136 x 142.020 um, 145,590 um2
     - 015_top_setup_causes.rst
   * - 96
     - spb_top a0
     - second ECO round on run 76, for the nets left over a limit (commit 2881ad3)
     - 105,497 cells from synthesis
     - -118.3 (after the second round)
     - -15.86
     - +9.2 at SS, +7.5 at FF
     - -
     - 0 after the first pass
     - 1025.136 x 147.690 um, 151,402 um2
     - 015_top_setup_causes.rst
   * - 97
     - spb_top b0
     - run 81 with the second ECO round
     - a0's routed netlist (its logic is run 76's)
     - -105.5 (after the second round)
     - -20.31
     - +14.5 at SS, +5.6 at FF
     - -
     - 0 after the first pass
     - 1025.136 x 142.020 um, 145,590 um2
     - 015_top_setup_causes.rst
   * - 98
     - spb_top a0
     - placement (trial of the admission: scaled room terms in registers, three-operand compares; not committed)
     - 112,619 cells from synthesis
     - -427.1
     - -134.9
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 99
     - spb_top a0
     - global routing failed (commit 212abff, density 0.65)
     - 104,064 cells from synthesis
     - -195.7 (placement)
     - -35.5
     - -
     - 15% of the die over 115%, up to 161%
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 100
     - spb_top a0
     - placement (synthesis aims the admission at 40% beyond the late derate; not committed)
     - 112,900 cells
     - -399.7
     - -115.6
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 101
     - spb_top a0
     - placement (synthesis aims every cell at 35%; not committed)
     - 109,879 cells
     - -327.0
     - -60.7
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 102
     - spb_top a0
     - placement (pool and class rooms kept per group of four ports; not committed)
     - 108,121 cells
     - -489.3
     - -283.7
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 103
     - spb_top a0
     - detailed routing, stopped (commit bb65701 again, to check the machine)
     - 105,497 cells
     - -249.0 (placement, as run 76)
     - -45.06
     - -
     - 15% over 115%, up to 145%; global routing closed
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 104
     - spb_top a0
     - routed with both ECO rounds (density 0.60, four router threads)
     - 104,064 cells
     - -53.7 (flow, after the ECO)
     - -5.91
     - +20.0 at SS, +12.1 at FF
     - global routing closed
     - 0
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 105
     - spb_top a0
     - detailed routing, stopped (density 0.62)
     - 104,064 cells
     - -217.0 (global routing, repaired)
     - -83.2
     - -
     - global routing closed
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 106
     - spb_top a0
     - make final-top at commit c34f800
     - 104,064 cells
     - -53.7 (flow)
     - -5.91
     - +20.0 at SS, +12.1 at FF
     - -
     - 0
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 107
     - spb_top a0
     - ECO with setup repair up to 60 ps on run 104 (not taken)
     - as 104
     - -65.3 (flow)
     - -5.88
     - +20.2 at SS, +12.3 at FF
     - -
     - 0
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 108
     - spb_top a0
     - routing (a port buffer put in at the clock tree stage; not taken)
     - as 106
     - -78.4 (routed, before the ECO)
     - -13.5
     - -9.4 at FF
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 109
     - spb_top a0
     - make final-top at commit 5a81d11
     - 104,064 cells from synthesis, 138,125 routed
     - -54.0 (flow)
     - -5.95
     - +20.0 at SS, +12.2 at FF
     - -
     - 0
     - 1025.136 x 147.690 um, 151,402 um2
     - 016_user_lane_and_density.rst
   * - 110
     - spb_top b0
     - make final-top REV=b0 after run 109
     - a0's routed netlist, 135,796 cells routed
     - -136.3 (flow)
     - -28.75
     - +22.9 at SS, +9.6 at FF
     - -
     - 0
     - 1025.136 x 142.020 um, 145,590 um2
     - 016_user_lane_and_density.rst
   * - 111
     - spb_top b0
     - detailed routing, stopped (density 0.65)
     - as 110
     - -392.9 (global routing, repaired)
     - -353.2
     - -
     - -
     - -
     - 1025.136 x 142.020 um
     - 016_user_lane_and_density.rst
   * - 112
     - spb_top a0
     - detailed routing, stopped (density 0.55)
     - as 109
     - -207.4 (global routing, repaired)
     - -102.3
     - -
     - -
     - -
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 113
     - spb_top b0
     - routed with both ECO rounds (density 0.55, six router threads; not taken)
     - as 110
     - -130.1 (flow, after the ECO)
     - -29.00
     - +13.1 at SS, +3.5 at FF (routed)
     - -
     - -
     - 1025.136 x 142.020 um
     - 016_user_lane_and_density.rst
   * - 114
     - spb_top a0
     - make final-top at commit 0ebb052
     - 104,064 cells from synthesis
     - -54.3 (flow)
     - -5.85
     - +20.1 at SS, +12.2 at FF
     - -
     - 0
     - 1025.136 x 147.690 um, 151,402 um2
     - 016_user_lane_and_density.rst
   * - 115
     - spb_top a0
     - sign-off's RTL checks on the RTL of commit 212abff (partial)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 016_user_lane_and_density.rst
   * - 116
     - spb_top b0
     - make final-top REV=b0 after run 114
     - a0's routed netlist
     - -108.4 (flow)
     - -28.79
     - +12.8 at SS, +0.3 at FF
     - -
     - 0
     - 1025.136 x 142.020 um, 145,590 um2
     - 016_user_lane_and_density.rst
   * - 117
     - spb_top a0
     - sign-off's layout and timing checks on run 114 (partial)
     - as 114
     - -54.4 (sign-off)
     - -4.38
     - +5.3 at FF (sign-off)
     - -
     - 0 (sign-off routing)
     - 1025.136 x 147.690 um
     - 016_user_lane_and_density.rst
   * - 118
     - spb_top a0
     - sign-off's coverage check on the RTL of commit 212abff (partial)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 016_user_lane_and_density.rst
   * - 119
     - spb_top b0
     - sign-off's layout and timing checks on run 116 (partial)
     - as 116
     - -108.1 (sign-off)
     - -26.02
     - +1.9 at FF (sign-off)
     - -
     - 0 (sign-off routing)
     - 1025.136 x 142.020 um
     - 016_user_lane_and_density.rst
   * - 120
     - spb_top a0
     - trial ECO round on run 114's routed database: useful skew, a chain shared by each leaf net's chosen registers
     - as 114
     - -51.4 (flow)
     - -1.47
     - -12.7 at FF, -20.2 at SS, at scan inputs
     - -
     - 0
     - 1025.136 x 147.690 um
     - 017_useful_skew_and_ci.rst
   * - 121
     - spb_top a0
     - trial: as 120, hold judged at D, scan inputs mended
     - as 114
     - -54.9 (flow)
     - -1.82
     - +8.2 at FF, +10.6 at SS
     - -
     - 0
     - as 120
     - 017_useful_skew_and_ci.rst
   * - 122
     - spb_top a0
     - trial: as 121, and earlier clocks a tree level up
     - as 114
     - -56.1 (flow)
     - -1.59
     - +8.5 at FF, +12.8 at SS
     - -
     - 0
     - as 120
     - 017_useful_skew_and_ci.rst
   * - 123
     - spb_top a0
     - trial: as 122, a chain of its own for each register
     - as 114
     - -35.5 (flow)
     - -1.14
     - +4.2 at FF, +5.6 at SS
     - -
     - 0
     - as 120
     - 017_useful_skew_and_ci.rst
   * - 124
     - spb_top a0
     - trial: a second round on run 123
     - as 114
     - -29.7 (flow)
     - -0.59
     - +4.2 at FF, +5.3 at SS
     - -
     - 0
     - as 120
     - 017_useful_skew_and_ci.rst
   * - 125
     - spb_top a0
     - make final-top at commit 3af327a: three ECO rounds with skew, port registers moved (sign-off runs on it stopped)
     - as 114
     - -29.0 (flow)
     - -0.55
     - +10.5 at FF, +4.2 at SS
     - -
     - 0
     - as 120
     - 017_useful_skew_and_ci.rst
   * - 126
     - spb_slice b0
     - make final-slice REV=b0 at commit edd0b2f: 60 ps of hold margin on the MAC inputs
     - a0's routed netlist
     - +5.5 (flow)
     - 0
     - +13.0 at FF
     - -
     - 0
     - 122.688 x 96.660 um
     - 017_useful_skew_and_ci.rst
   * - 127
     - spb_top b0
     - make final-top REV=b0 from run 125's a0 (no longer built)
     - a0's routed netlist
     - -72.8 (flow)
     - -8.75
     - +5.1 at FF, +7.8 at SS
     - -
     - 0
     - 1025.136 x 142.020 um
     - 017_useful_skew_and_ci.rst
   * - 128
     - spb_top a0
     - sign-off's lock, design, bench, coverage and mutant checks on commit 13d097c (partial; make ci's first bench-check step)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_useful_skew_and_ci.rst
   * - 129
     - spb_slice a0
     - the same on the partition (partial; make ci's second bench-check step)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_useful_skew_and_ci.rst
   * - 130
     - spb_top a0
     - make final-top at commit ed9e336: three ECO rounds with skew, port registers kept
     - as 114
     - -28.4 (flow)
     - -0.50
     - +11.1 at FF, +10.8 at SS
     - -
     - 0
     - 1025.136 x 147.690 um, 151,402 um2
     - 017_useful_skew_and_ci.rst
   * - 131
     - spb_top a0
     - sign-off's layout and timing checks on run 130 (partial)
     - as 130
     - -23.4 (sign-off)
     - -0.344
     - +6.9 at FF, +6.1 at SS (sign-off)
     - -
     - 0 (sign-off routing)
     - as 130
     - 017_useful_skew_and_ci.rst
   * - 132
     - spb_top a0
     - sign-off's constraint audit on run 130, five times the time-outs (partial): clocks, sdc, constrained, exceptions pass
     - as 130
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_useful_skew_and_ci.rst
   * - 133
     - spb_top b0
     - make final-top REV=b0 from run 130's a0; stopped after the first ECO round
     - a0's routed netlist
     - -79.3 (flow, first round)
     - -4.49
     - +7.0 at FF
     - -
     - 0
     - 1025.136 x 142.020 um
     - 017_useful_skew_and_ci.rst
   * - 134
     - spb_top a0
     - sign-off's RTL check alone, five times the time-outs; stopped after 33 min in its read at 37.5 GB
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 017_useful_skew_and_ci.rst
   * - 135
     - spb_top a0
     - trial: setup repair in a round of its own on run 130
     - as 130
     - -15.4 (flow)
     - -0.20
     - +9.0 at FF, +5.3 at SS
     - -
     - 0
     - as 130
     - 017_useful_skew_and_ci.rst
   * - 136
     - spb_top a0
     - make final-top at commit b755858: a fourth round with setup repair (no longer built)
     - as 114
     - -15.4 (flow)
     - -0.20
     - +9.0 at FF, +5.3 at SS
     - -
     - 0
     - as 130
     - 017_useful_skew_and_ci.rst
   * - 137
     - spb_top a0
     - sign-off's layout and timing checks on run 136 (partial); electrical fails on three slew pins in scan shift
     - as 136
     - -39.6 (sign-off)
     - -0.232
     - +3.3 (sign-off)
     - -
     - 0 (sign-off routing)
     - as 130
     - 017_useful_skew_and_ci.rst
   * - 138
     - spb_top b0
     - make final-top REV=b0 from run 136's a0; stopped after routing
     - a0's routed netlist
     - -170.6 (routed)
     - -55.04
     - +22.3 at SS (routed)
     - -
     - 0
     - 1025.136 x 142.020 um
     - 017_useful_skew_and_ci.rst
   * - 139
     - spb_slice b0
     - sign-off's layout and timing checks, drc, lvs, power and ir on run 126 (partial): all pass
     - as 126
     - +4.5 (sign-off)
     - 0
     - +11.9 at FF (sign-off)
     - -
     - 0 (sign-off drc)
     - 122.688 x 96.660 um
     - 017_useful_skew_and_ci.rst
   * - 140
     - spb_top a0
     - make final-top at commit 4a5c9b7: run 130's layout again, byte for byte
     - as 114
     - -28.4 (flow)
     - -0.50
     - +11.1 at FF, +10.8 at SS
     - -
     - 0
     - as 130
     - 017_useful_skew_and_ci.rst
   * - 141
     - spb_top b0
     - make final-top REV=b0 after run 140 (as run 133 to the picosecond)
     - a0's routed netlist
     - -79.3 (flow)
     - -2.99
     - +7.0 at FF, +12.4 at SS
     - -
     - 0
     - 1025.136 x 142.020 um
     - 017_useful_skew_and_ci.rst
   * - 142
     - spb_top b0
     - sign-off's layout and timing checks on run 141 (partial); recovery at the core reset synchronizer fails by 49.1 ps
     - as 141
     - -69.5 (sign-off)
     - -2.878
     - +5.5 at FF (sign-off)
     - -
     - 0 (sign-off routing)
     - as 141
     - 017_useful_skew_and_ci.rst
   * - 143
     - spb_top b0
     - make final-top REV=b0 at commit 1ff19ea: the core reset synchronizer held beside its pin
     - a0's routed netlist
     - -70.2 (flow)
     - -7.66
     - +1.7 at FF, +6.3 at SS
     - -
     - 0
     - 1025.136 x 142.020 um, 145,590 um2
     - 017_useful_skew_and_ci.rst
   * - 144
     - spb_top b0
     - sign-off's layout and timing checks on run 143 (partial); hold misses by 0.8 ps at two scan inputs, removal in scan shift by 19.9 ps
     - as 143
     - -63.4 (sign-off)
     - -4.62
     - -0.7 at FF, -0.8 at SS (sign-off)
     - -
     - 0 (sign-off routing)
     - as 143
     - 017_useful_skew_and_ci.rst
   * - 145
     - spb_top a0
     - sign-off's grid, macros, lvs, power and ir on run 130 (partial): all pass
     - as 130
     - -
     - -
     - -
     - -
     - -
     - as 130
     - 017_useful_skew_and_ci.rst
