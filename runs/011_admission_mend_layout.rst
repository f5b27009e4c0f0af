Runs 49 to 60: the admission mend and the top's routing
========================================================

This pass began on a fresh machine of the same kind (15 cores, 47 GB, 34 GB of swap from ``make memory``).
The partition and the top of commit 90f41bc were built again first: the top's placement, clock tree and
global route gave run 46's figures exactly (global route -268.0 ps, -86.3 ps after repair, 3,862 gcell
edges over capacity).

The mend
--------

The admission counters lost frames near the shared-pool limit in two ways. A frame admitted from its
reserve lowered S by its cells for seven cycles, and a dropped candidate counted against S and Q(c) for two
cycles after its credit was due. The pool now takes each candidate's share, the cells by which it raises its
port's claim past the reserve, so a reserve admission leaves S alone. The drops of a decision must reach the
rooms of the decision two cycles later, but they are known only at the end of their own decision, and the
rooms of the next decision but one are computed in the cycle after it. So the drops are summed in that cycle
into credit registers, and the decision and the lone check add each credit to its room (commit 59d9a15).

The first structure, which summed the drops behind the decision in the same cycle, missed setup by 435 ps at
placement on those sums (run 49) and was dropped. The testbench's spacing test fails on the RTL before the
mend (18 errors) and passes on it, with the 22 other bench runs.

The top does not route
----------------------

Every placement of the mended top crowded global routing far beyond run 46, in the same part of the spine
(x = 250 to 450 um, at every height, nearly all on the horizontal layers). The router's congestion report
gives 27,566 tracks of horizontal overflow for run 52 against 3,244 for run 46. The mend adds about 5,000
cells (synthesis of commit 59d9a15: 102,470 cells against 97,419), most of them in the admission at the
centre of the spine, and the first, wire-length placement grew from 1.27 to 1.37 million um (run 52). Since the spine already ran at about
its capacity there, the added demand turned into detours, and the detours cost setup on every path that
crosses that part (the queue manager's descriptor paths and the partitions' inputs as much as admission):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Clock tree, repaired
     - Global route, repaired
     - Outcome
   * - 46 (repeat)
     - RTL of 90f41bc
     - +61.2 ps
     - +23.1 ps
     - -86.3 ps, 10% of the die over 115%
     - routes clean (run 46)
   * - 49
     - drops summed behind the decision
     - -434.6 ps
     -
     -
     - stopped
   * - 50
     - credits added to the rooms before each compare
     - -434.9 ps
     - -38.9 ps
     - stopped on overflow, 16% of the die over 115%
     - stopped
   * - 51
     - the same, with the additions split in halves, and lone limits taken from the sums
     - -183.3 ps
     - +12.6 ps
     - -379.7 ps, 13%
     - stopped at detailed routing
   * - 52
     - port credits scaled after the register, drop shares taken at the answer
     - -154.3 ps
     - +25.8 ps
     - -361.7 ps, 12%, up to 143%
     - stopped
   * - 53
     - run 52 at placement density 0.55
     - -429.4 ps
     - -5.9 ps
     - -432.3 ps, 14%
     - stopped
   * - 54
     - run 52 with the placer's routing target at 0.9 of capacity
     - -396.0 ps
     - +23.0 ps
     - -278.0 ps, 13%
     - detailed routing stopped after 36 minutes
   * - 55
     - rooms one bit narrower (the RTL of 59d9a15)
     - -420.4 ps
     - -54.0 ps
     -
     - stopped
   * - 56
     - the candidates' prefix sum built as a scan (not committed)
     - -384.4 ps
     - -60.5 ps
     - 16%, up to 284%
     - stopped
   * - 57
     - run 55 started from run 46's placement (not committed)
     - -478.8 ps
     - -82.8 ps
     - stopped on overflow, 19%
     - stopped
   * - 58
     - run 56 with plain adders (not committed)
     - -213.7 ps
     -
     -
     - stopped; synthesis gave 106,857 cells
   * - 59
     - the RTL of 59d9a15, the placer's routing target at 0.9 and its density cap at 0.85
     - -268.1 ps
     - +8.3 ps
     - -256.2 ps, 12%, up to 144%
     - detailed routing at 1,035 violations after 16 iterations (42 minutes), stopped

The placements vary a good deal between small changes (wire length 1.37 to 1.82 million um), but none came
near run 46. Run 59, the best at global route, shows what the detours do to detailed routing: run 46's top
routed clean in 19.5 minutes, and this one still had 1,035 violations after 42. The outline is at its limit (151,402 of 152,000 um2) and signals may not use M8 and M9, so the
spine cannot be given more tracks. What is left to try is less logic in the admission at the centre of the
spine, for example fewer and narrower credit additions, and a placement that keeps the admission off the
uplink lanes.

Run 60: sign-off checks on the mended RTL
-----------------------------------------

``signoff run signoff/spb_top.toml --only lock,design,bench,coverage,mutants -j 6`` passed on the mended RTL
(runs/signoff/spb_top-a0-ci.txt): the bench's 12 runs, line coverage 99.6% and branch coverage 98.3%, and
96.7% of all mutants and 100% of the control mutants caught. Its first try failed: with the spacing test
added as a thirteenth run the design check counted 13 runs against at most 12, and placed in the directed
run the test overran the watchdog and left its reserves to the refill run. The test now runs behind the
admission run (commit a67a446).

One mutant survived: bit 0 of the upper half of port 12's room-plus-credit sum, taken when the lower half
carries, inverted. It changes that total by 128 only when the last decision dropped a candidate and port 12's
room and credit carry out of their lower seven bits, and no bench run reached port 12 in that state. A fourth case of the spacing
test (commit 5a1967a) does: port 11 is dropped by a class limit of S/4, and two cycles later port 12's room
and credit are 100 and 30. It passes on the mended RTL, and with the mutant applied by hand to a copy of the
RTL it fails (port 12 dropped). The mutant check has not been run again with it.

The partitions' whole runs (``make signoff-slice``, four jobs each, 02:50 to 04:14 UTC) ran on layouts whose
DEF, LEF and timing views are identical to run 48's, with the mended RTL in their whole-design bench. b0
passed 29 checks and failed record: runs/signoff.csv lacks four of its figures (excepted_endpoints,
exceptions, timed_endpoints, wire_length_um), which only a whole run with ``--record`` writes. a0 passed 26
and failed coverage, mutants and gate simulation, in the directed run, which for the length of that run
held the spacing test and overran its watchdog (the state of the testbench that commit a67a446 undid). A
second a0 run and a b0 run with ``--record``, from 04:16, were stopped in their gate simulation at the
hand-in.

``make early-check`` passed on the mended top's netlist, ``make equiv-top`` proved the synthesized top
equal to the RTL (EQUIVALENT), and ``make xprop`` passed.

What was not done
-----------------

No layout of the mended RTL finished detailed routing, so there is no routed top at commit 59d9a15, no ECO,
no top sign-off on it and no equivalence of a routed netlist. The layouts and sign-off figures of runs 46 to
48 are of the RTL before the mend. Sign-off's design, bench, coverage and mutant checks ran on the mended RTL
(run 60), and the equivalence flow proved the synthesized top equal to it.
