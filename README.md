# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The block is 1025.136 x 147.690 um in a0 (6.94:1)
and 1025.136 x 142.020 um in b0, where the MAC cluster takes a strip off the north edge.

Both revisions of the partition are signed off in the final outline, on the mended RTL (SIGNOFF PASS, run
61, with the partition's layout before the M6 bands below). The top is **not signed off**. The admission
counters were mended after the top's layouts (commit 59d9a15, so that a reserve admission leaves the shared
pool alone and a dropped candidate is credited in the next cycle), and the RESERVE write check was then made
to read the same pool. With these changes about 2,050 nets must cross the spine's busiest line where the
spine holds about 1,700 tracks (run 65), so each partition now keeps two bands of M6 free for the top's
east-west wires. The top of the present RTL then routes with no router violation (runs 74 and 76), but it
**misses setup by 118.3 ps at SS** (run 76, runs/014_m6_bands_and_top_timing.rst). The layouts of runs 46
(a0) and 47 (b0), which met setup and hold in sign-off's timing, are of the RTL before the mend. Revision b0
of both levels keeps a0's pins (`make pin-compare`, run 47).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`, run 45 on in
runs/010_routability_closure.rst to runs/014_m6_bands_and_top_timing.rst). The partition's RTL is unchanged
since commit cd166a2. Run 76's figures are of the present RTL and come from the flow, not from sign-off. The
other top layout figures (runs 46 to 48) are of the RTL of commit cd166a2, before the admission mend of commit
59d9a15 and the reserve check's change after it (see the specification's RTL freeze), and of the layouts
that commit c5cb2f6 builds: run 39 for the partition (rebuilt identically in runs 48 and 60), run 46 for the
top of a0 and run 47 for b0. The testbench figures are of the present RTL. Figures that rest on the SRAM
macros' typical-only views are estimates.
"Sign-off, partial" marks a `signoff run --only` on the named layout, which is no sign-off.

| Target | Specification | Measured, a0 | Measured, b0 | Run |
|---|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +20.5 ps (sign-off); present top -118.3 ps (flow, routed, run 76); top before the mend +3.6 ps (sign-off timing, partial); flat across both levels +7.3 ps | partition +19.1 ps (sign-off); top +0.5 ps (sign-off timing, partial); flat +4.1 ps | 46, 47, 48 |
| Hold at FF, 8 ps uncertainty | no violation | partition +2.9 ps (sign-off); present top +7.5 ps (flow, run 76); top before the mend +7.2 ps (sign-off timing, partial); flat +5.8 ps | partition +9.6 ps (sign-off); top +10.0 ps (sign-off timing, partial); flat +9.3 ps | 46, 47, 48 |
| Slew and load | Liberty's limits, 0.32 ns slew | partition met (sign-off); top no pin over a limit at any corner in either mode (sign-off, partial); worst slew 0.306 ns at SS | partition met (sign-off); top no pin over a limit (sign-off, partial); worst slew 0.315 ns at SS | 48 |
| Throughput, whole-cell frames on every port | at least 99.9% of the cycles with up_tready high and a frame queued | 100.0% (`workload`); 100.0% after a stall has filled the buffer (`refill`); every cycle with up_tready high and a frame queued moves a beat (`stall_sweep`, and `ready_random` at 10 to 90%) | the same netlist | testbench runs, 24 of 24 on the RTL of run 65 |
| Partition cells | at most 1.5 x 12,000 | 10,810 | a0's netlist | 48 |
| Top (spine) cells | at most 1.5 x 100,000 | 97,240 logic cells before the mend (sign-off size check); 105,497 cells from synthesis of the present RTL | a0's netlist | 48, 76 |
| Partition utilization outside the macros | 50% a0, 56% b0 | 49.6% (routed) | 55.6% (routed) | 47, 48 |
| Partition outline | at most 12,700 um2 | 122.688 x 102.330 um, 12,555 um2 | 122.688 x 96.660 um, 11,859 um2 | 47, 48 |
| Block outline | about 7:1, at most 152,000 um2 | 1025.136 x 147.690 um, 6.94:1, 151,402 um2 | 1025.136 x 142.020 um, 7.22:1, 145,590 um2 | 46, 47 |
| Channels between partitions | at most 10 um | 4.992 um | 4.992 um | 46, 47 |
| b0 pins against a0 | E, W, S unmoved; N moved by the strip, in order | | both levels pass (`make pin-compare`) | 47 |
| Register clocks at ports | within 50 ps of the mean arrival | the lane registers take the spine's clock; the constraint audit that judges this has not run on run 46's layout | not run | 46 |
| A buffer at every port | sign-off's electrical check | partition met; top: every one of the 1,559 port bits meets a buffer first (`make port-buffers`) | the same (`make port-buffers REV=b0`) | 46, 47 |
| SLVT share of cells | at most 25% | partition 4.8%, top 17.1% (routed netlists) | partition 1.0%, top 17.4% | 46, 47 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.29% (sign-off); top 1.28% on VDD, 1.23% on VSS (sign-off, partial); 1.57% for both levels together | partition 0.28% (sign-off); top 1.49% on VDD, 1.25% on VSS (sign-off, partial) | 48 |
| Power at TT, workload | none given | 19.8 mW a partition (sign-off estimate); top 201 mW for the block with its partitions (sign-off, partial) | partition 19.7 mW; block 200 mW (sign-off, partial) | 48 |
| Equivalence, routed top with its RTL | proof | EQUIVALENT (`make equiv-routed-top`), also on run 76 with the present RTL | EQUIVALENT | 46, 47, 76 |
| Scan shift through every chain | every chain | both levels pass | both levels pass | 46, 47 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS on the mended RTL before the M6 bands, 28 checks (runs/signoff/spb_slice-a0.txt); with the bands, the whole run had not ended (21 checks passed, none failed) | SIGNOFF PASS before the bands, 29 checks (runs/signoff/spb_slice-b0.txt); with the bands, not ended (22 passed, none failed) | 61, 85, 86 |
| Top sign-off | SIGNOFF PASS | not signed off: no whole run has ended on run 46's layout (see Status) | not run | 48 |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with SymbiYosys and
Yices, Verilator, KLayout, Python 3 with pytest, the installed `signoff` command (the project's sign-off), and
the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with their
versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the proof of the uplink lane, every testbench run, design, testbench, coverage and mutant checks at both levels, the partition through detailed placement, its floorplan check, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of each level |
| `make final-slice final-top` | each level to its routed layout, GDS, abstract and timing views (`REV=a0`, or `REV=b0` from the routed a0 netlists) |
| `make -k checks` | the project's own checks: scan shift through every chain, four-state reset, Vt share, routed floorplan (utilization, outline goals, aspect, channels), clock report, IR share, flat timing, equivalence of the routed top with its RTL, and a buffer at every port of the top through the partitions |
| `make pin-compare` | b0's pins and outline against a0's at both levels |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |
| `make memory` | adds a swap file (as root) when memory and swap together hold less than the 80 GB that the top's sign-off needs |
| `make signoff` | the memory step, every level from synthesis to GDS, the whole sign-off of each level, the top's constraint audit again alone with five times the time-outs, and the project's own checks |
| `make handoff` | the GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode of each level in build/handoff/REV; it fails on any view that is missing |

`build/` holds every result and is never committed. `make signoff` has not been run as one command on these
layouts. Its steps were run one by one in this pass, on a fresh machine of the same kind (15 cores, 47 GB,
UTC on 2026-12-21, beside other runs):

    memory                   seconds     make memory added a 34 GB swap file (80 GB in all)
    layout spb_slice          2 min      synthesis of both levels, then the partition to GDS and timing views
    layout spb_top           about 33 min, eight router threads: routing 19.5 min, the ECO round 6 min (run 46)
    sign-off spb_slice       98 min      five jobs, SIGNOFF PASS (run 48)
    sign-off spb_top         not run as in make signoff; see Status
    project checks           run one by one: scan shift and the others 13 min, equivalence 2 min, flat timing

The earlier outline's `make signoff` took 4 hours 10 minutes from a clean clone (run 33). The top's whole
run needs more than this machine's 47 GB for about ten minutes, when the RTL check's read meets the mutant
check's model. `make memory`, the first step of `make signoff`, adds a swap file under /var/cache for the
shortfall when memory and swap together hold less than 80 GB, which needs root. In this pass more ran side
by side than `make signoff` starts (the top's whole run with five times the time-outs, both partitions'
whole runs and the layout of b0), and a second swap file of 24 GB was added by hand when memory and swap ran
down to 2 GB free (run 48).

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and outline, sizes, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: both revisions' outline, pins, the b0 boundary, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/release.rst`: what release 1.0 is to contain, how to rebuild it, and what stands between it and the release
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

Signed off: the partition in both revisions, on the mended RTL with the layouts of run 48 (run 61:
SIGNOFF PASS, a0 28 checks and b0 29, each a whole run with `--record`, which wrote the figures that
runs/signoff.csv lacked). Those layouts are from before the M6 bands. The layouts with the bands
(run 73) had whole runs with `--record` under way at this commit (runs 85 for a0 and 86 for b0), which had
not ended: every check that had ended passed, 21 in a0 and 22 in b0, among them slack (a0 +13.7 ps setup
at SS and +5.5 ps hold at FF, b0 +14.5 and +9.7 ps), routing, lvs, electrical, bench and coverage, and
their mutant, gate simulation, drc, ir and record checks had not ended. So the partitions as built at this
commit are not signed off, and runs/signoff.csv still holds run 61's figures. Nothing else is signed off. What each open item needs, with its figure, is here and in `signoff/pending`:

- Partition mutants: the partition's testbench now drives its cell store and checks that each data macro
  holds the word it last read in cycles without a read, which catches bank_ce[1] held at 1, the control
  mutant that survived run 61. Sign-off's mutant check then caught 100% of the control mutants (20 of 20)
  and 96.7% of all (29 of 30) (run 68, a0, `--only mutants`). The survivor holds u_stage0's len_bad at 0
  where it sets len_good, which only enables the cut at beat 16 or later of a frame that its answer has
  already dropped, so no bench that keeps to the interface can see it. The bank check judges rd_data in
  cycles that the interface description leaves undefined, and rests on each macro being clocked by its own
  accesses alone (specification, Memories). The partitions' whole runs (run 61) are of the testbench before
  this check.

- Top layout of the mended admission (commit 59d9a15) and the reserve check (commit 1120a19). Before the bands
  no placement routed (runs 49 to 72): in run 65, 2,052 nets had to cross x = 381 um where the spine alone
  holds 1,680 tracks, since over the partitions the top had only M7. Each partition now keeps its signal
  and clock wires off M6 at 15.104 to 40.512 um and 56.704 to 86.400 um from its south edge, and its
  abstract leaves M6 open there (runs 73 and 74). The top then routes with no router violation (run 74,
  26 iterations), and `make final-top` builds run 76: synthesis at a 25% derate (105,497 cells), routed at
  -118.3 ps of setup at SS (TNS -15.8 ns), hold +9.2 ps at SS and +7.5 ps at FF, with the ECO round
  repairing slew and load only, since setup repair on a layout that misses by over 40 ps lost ground (runs 74
  and 76). The routed netlist is EQUIVALENT to the RTL (`make equiv-routed-top`, run 76), and scan shift,
  four-state reset, Vt share, the routed floorplan, the clock report and port buffers pass on it. Sign-off's
  layout and timing checks on it (partial run, runs/signoff/spb_top-a0-partial.txt): placement, grid,
  macros, lvs, parasitics, corners, routing and drc pass; hold passes at every corner (+9.7 ps at FF);
  setup fails at SS by 80.2 ps (352 ends, -11.84 ns) and up_tuser's output budget by 47.5 ps; electrical
  fails on slew at two pins (0.417 and 0.370 ns against 0.32 ns) besides its port buffer item. A second ECO
  round for those pins cost 43 ps of setup and is not kept (run 83). These misses stand in
  `signoff/pending`. Power and IR drop in that run counted the partitions at nothing, because the
  partition's own report was absent, so they are not the block's figures. In the flow setup fails on
  about 470 ends: the uplink's user bits, whose lane registers are clocked 120 ps after the port budget's
  reference, and the admission's rooms, drop sums, lone check, decision and prefix sums, each 60 to 85 ps
  short. On these paths the clock alone costs 90 to 100 ps, because the tree is 15 levels deep to match the
  partitions' insertion delay and registers side by side part near its root. Changes that were tried and not
  committed, with their figures, are in runs/014: three-operand compares (run 75, congestion), the router's
  high effort (run 77), its routed repair (run 78), drop shares registered a cycle early (run 79, bench
  passes, layout worse), the same with carry-save class rooms (run 82, did not route), a clock chain at the root (run 80, -94.0 ps but hold misses at FF) and a 110 ps skew
  bound, under which the tree came out shallower (run 84, -84.0 ps, but the bound no longer holds the port
  registers within 50 ps of the mean). The next steps are a shallower tree that keeps the port registers
  together, and shorter admission paths.
- Sign-off's RTL checks of the top on the present RTL (run 69, `--only lock,design,bench,coverage,mutants`,
  runs/signoff/spb_top-a0-rtl.txt): the bench passes all 16 items, line coverage is 99.6% and branch
  coverage 98.3%, and 100% of all mutants (30 of 30) and of the control mutants (20 of 20) are caught. The
  survivor of run 60 (bit 0 of port 12's upper room-plus-credit sum inverted) is among them and is caught
  by the spacing test's fourth case.
- Top a0, whole run. No whole sign-off run of the top has ended on run 46's layout. The whole run with five
  times the time-outs (to let the RTL check and the constraint audit end) was tried once from 13:55 UTC; it
  passed lock, design, size, structure, crossings (9 of 9), equiv, placement and lvs, and was stopped at
  15:25 before extraction, since its audit alone takes over three hours and the run could not have ended
  within the time available (run 48, runs/010). Its RTL read took 35 minutes and the sign-off process then held
  over 40 GB; memory and swap ran down to 2 GB free beside the other runs, and a second swap file was added
  by hand.
- Top a0, the checks that ended on run 46's layout (run 48, `signoff run --only`, partial): slack at every corner in both modes (worst setup +3.6 ps at SS, up_tready to lane 0's pop register; worst hold +7.2 ps at FF), corners, parasitics, power (201 mW), ir (1.28% on VDD, 1.23% on VSS), grid, macros and routing pass, and electrical passes but for its port buffer item (a fault of the command, below); slack had failed only on three pending rows that nothing failed under, which are removed (runs/signoff/spb_top-a0-run48-partial.txt).
- Project checks on run 46's layout: flat timing across both levels with the partitions' netlists passes in
  both modes (func: +7.3 ps setup at SS, +5.8 ps hold at FF; shift: +20.4 ps hold at SS, +5.8 ps at FF), scan shift through all 41
  chains, four-state reset, Vt share, the routed floorplan (outline, die area, aspect 6.94:1, channels
  4.992 um), clock report, port buffers and equivalence with the RTL (EQUIVALENT) pass. The IR share of both levels passes: 1.56% on VDD and 1.52% on VSS against 3% (`make ir-share`).
- Constraint audit (clocks, sdc, constrained, exceptions): a fault of the command in the whole run (rows in
  `signoff/pending`). Its stand-in, the same four checks alone with five times the time-outs, takes about
  3 h 20 min and has not been run on run 46's layout, so sign-off has not confirmed on this layout that
  the lane registers lie within 50 ps of the mean clock arrival (run 31 found 32 of them up to 64.5 ps off,
  the cause that the RTL change of commit cd166a2 removed).
- RTL check at the top: a fault of the command (row in `signoff/pending`); `make equiv-routed-top` stands in
  and proves run 46's routed netlist equal to the RTL.
- Port buffers: the electrical check counts the MAC port bits, which meet only partition pins, as
  unbuffered (row marked as a fault of the command). `make port-buffers` stands in and passes on run 46.
- Top mutants on the final RTL: 93.3% of all mutants and 100% of the control mutants caught (run 48, `--only mutants`, runs/signoff/spb_top-a0-mutants.txt); the two survivors invert one address bit at a memory macro's only address pin, which moves each word to another row for reads and writes alike, so no port can see them (argued in runs/010, not proved).
- Revision b0. The top of b0 from run 76's netlist routes with no router violation at -105.5 ps of setup
  at SS in the flow, hold met (run 81); it has had no sign-off check. Runs 47 and 48, below, are of the RTL
  before the mend. Both levels were routed with GDS in run 47 and `make pin-compare` passed at both. The
  partition's whole run passed 29 checks and failed only record, since runs/signoff.csv had no row for
  spb_slice-b0 (run 48); a run with --record then wrote its figures, and the next whole run must pass it.
  The top of b0 of run 47 had no whole run; the checks that ended on it: slack (worst setup +0.5 ps at SS, worst hold +10.0 ps at FF), corners, parasitics, power (200 mW), ir (1.49% on VDD; 1.77% with the partition), grid, macros and routing pass, and electrical but for its port buffer item (runs/signoff/spb_top-b0-partial.txt). Flat timing (+4.1 ps setup at SS, +9.3 ps hold at FF), scan shift, the routed floorplan, port buffers and equivalence pass on b0 too.
- Hand-off: `make handoff REV=a0` and `REV=b0` collect every view of both levels (HANDOFF PASS for each), with the SPEF of the partial sign-off runs above for the tops.
- Release 1.0 (doc/release.rst) is not made: it needs both levels of both revisions signed off and one clean
  `make signoff` of the release commit for each revision.
- `make signoff` has not been run as one command on these layouts.
- runs/signoff.csv still holds the top's figures from run 33's layout (the record check compares a run's
  figures with it); the next whole run of the top on run 46's or 47's layout must be run with `--record`.
- Weaknesses found by the testbench runs: the interface description does not say whether a one-cycle
  partition reset is allowed (the spine never makes one); the `full_buffer` run reaches the free-pool
  hazard only under the present bank rule; and `refill`'s 95% bound would pass a lane that loses one cycle
  in twenty, which the new runs' exact checks would catch.
- Weakness found with the spacing test: the test's own model of the rules still asks n <= U in the
  reserve branch, which the interface description no longer states; in its cases U stays above 1,900, so
  the outcomes do not depend on it.
- The edge probe of `cfg_cross` looks inside the design, so it runs in `make ci` but not in the sign-off
  bench.
- The reserve check refuses a write that comes within eight cycles of an earlier reserve write, which the
  interface description does not state. Each access on the configuration path takes over 60 clk_core
  cycles, so no packet reaches that window, and no test does either.
- `reserve_raise` resets the core at its start, so in the sign-off bench it follows the `phase` run
  (`phase_reserve`). Behind `config`, whose last class sweep is still in flight when it returns, the reset
  reclassifies those frames and the run fails; it does not wait for the ports to drain.
