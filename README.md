# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The block is 1025.136 x 147.690 um in a0 (6.94:1)
and 1025.136 x 142.020 um in b0, where the MAC cluster takes a strip off the north edge.

Both revisions of the partition are signed off in the final outline, on the mended RTL with the M6 bands
below (SIGNOFF PASS, runs 87 and 88). The top is **not signed off**. The admission
counters were mended after the top's layouts (commit 59d9a15, so that a reserve admission leaves the shared
pool alone and a dropped candidate is credited in the next cycle), and the RESERVE write check was then made
to read the same pool. With these changes about 2,050 nets must cross the spine's busiest line where the
spine holds about 1,700 tracks (run 65), so each partition now keeps two bands of M6 free for the top's
east-west wires. The top of the present RTL then routes with no router violation (runs 74 and 76), but it
**misses setup at SS**: by 118.3 ps in the flow and 80.2 ps in sign-off's timing in a0 (run 76,
runs/014_m6_bands_and_top_timing.rst), and by 110.9 ps in sign-off's timing in b0 (run 95). On the failing
admission paths the logic between the registers alone takes 510 to 790 ps of the 1,000 ps period, so no
clock or placement change tried closes them (runs/015_top_setup_causes.rst). The layouts of runs 46
(a0) and 47 (b0), which met setup and hold in sign-off's timing, are of the RTL before the mend. Revision b0
of both levels keeps a0's pins (`make pin-compare`, run 47).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`, run 45 on in
runs/010_routability_closure.rst to runs/015_top_setup_causes.rst). The partition's RTL is unchanged
since commit cd166a2. Run 76's figures are of the present RTL and come from the flow, not from sign-off. The
other top layout figures (runs 46 to 48) are of the RTL of commit cd166a2, before the admission mend of commit
59d9a15 and the reserve check's change after it (see the specification's RTL freeze), and of the layouts
that commit c5cb2f6 builds: run 39 for the partition (rebuilt identically in runs 48 and 60), run 46 for the
top of a0 and run 47 for b0. The testbench figures are of the present RTL. Figures that rest on the SRAM
macros' typical-only views are estimates.
"Sign-off, partial" marks a `signoff run --only` on the named layout, which is no sign-off.

| Target | Specification | Measured, a0 | Measured, b0 | Run |
|---|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +13.7 ps (sign-off, run 87); present top -79.7 ps (sign-off timing, partial, run 96) and -118.3 ps (flow, routed); flat across both levels -128.7 ps (run 76); top before the mend +3.6 ps (sign-off timing, partial, run 48) | partition +14.5 ps (sign-off, run 88); present top -110.9 ps (sign-off timing, partial, run 97); top before the mend +0.5 ps | 48, 76, 87, 88, 96, 97 |
| Hold at FF, 8 ps uncertainty | no violation | partition +5.5 ps (sign-off, run 87); present top +10.6 ps (sign-off timing, partial, run 96) and +7.5 ps (flow); flat +6.7 ps (run 76) | partition +9.7 ps (sign-off, run 88); present top +2.0 ps (sign-off timing, partial, run 97) | 76, 87, 88, 96, 97 |
| Slew and load | Liberty's limits, 0.32 ns slew | partition met (sign-off); present top: no pin over a limit (sign-off, partial, run 96; three pins over on run 76 before the second ECO round) | partition met (sign-off); present top: no pin over a limit (sign-off, partial, run 97) | 87, 88, 96, 97 |
| Throughput, whole-cell frames on every port | at least 99.9% of the cycles with up_tready high and a frame queued | 100.0% (`workload`); 100.0% after a stall has filled the buffer (`refill`); every cycle with up_tready high and a frame queued moves a beat (`stall_sweep`, and `ready_random` at 10 to 90%) | the same netlist | testbench runs, 24 of 24 on the RTL of run 65 |
| Partition cells | at most 1.5 x 12,000 | 10,810 | a0's netlist | 48 |
| Top (spine) cells | at most 1.5 x 100,000 | 97,240 logic cells before the mend (sign-off size check); 105,497 cells from synthesis of the present RTL | a0's netlist | 48, 76 |
| Partition utilization outside the macros | 50% a0, 56% b0 | 49.6% (routed) | 55.6% (routed) | 47, 48 |
| Partition outline | at most 12,700 um2 | 122.688 x 102.330 um, 12,555 um2 | 122.688 x 96.660 um, 11,859 um2 | 47, 48 |
| Block outline | about 7:1, at most 152,000 um2 | 1025.136 x 147.690 um, 6.94:1, 151,402 um2 | 1025.136 x 142.020 um, 7.22:1, 145,590 um2 | 46, 47 |
| Channels between partitions | at most 10 um | 4.992 um | 4.992 um | 46, 47 |
| b0 pins against a0 | E, W, S unmoved; N moved by the strip, in order | | both levels pass (`make pin-compare`) | 47 |
| Register clocks at ports | within 50 ps of the mean arrival | sign-off's constraint audit that judges this has not ended on the present layout (stopped by its time-out, run 94); a script of this pass reads the lane registers within -30.4 and +37.0 ps of the mean at SS on run 76 (no sign-off) | not run | 76, 94 |
| A buffer at every port | sign-off's electrical check | partition met; top: every one of the 1,559 port bits meets a buffer first (`make port-buffers`) | the same (`make port-buffers REV=b0`) | 46, 47 |
| SLVT share of cells | at most 25% | partition 4.8%, top 17.1% (routed netlists) | partition 1.0%, top 17.4% | 46, 47 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.29% (sign-off); top 1.28% on VDD, 1.23% on VSS (sign-off, partial); 1.57% for both levels together | partition 0.28% (sign-off); top 1.49% on VDD, 1.25% on VSS (sign-off, partial) | 48 |
| Power at TT, workload | none given | 19.8 mW a partition (sign-off estimate); top 201 mW for the block with its partitions (sign-off, partial) | partition 19.7 mW; block 200 mW (sign-off, partial) | 48 |
| Equivalence, routed top with its RTL | proof | EQUIVALENT (`make equiv-routed-top`), also on run 76 with the present RTL | EQUIVALENT | 46, 47, 76 |
| Scan shift through every chain | every chain | both levels pass | both levels pass | 46, 47 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the M6 bands, 28 checks, a whole run with `--record` (runs/signoff/spb_slice-a0.txt) | SIGNOFF PASS with the bands, 29 checks, `--record` (runs/signoff/spb_slice-b0.txt) | 87, 88 |
| Top sign-off | SIGNOFF PASS | not signed off: setup at SS and up_tuser's output budget fail (partial run, run 96); no whole run on the present layout | not signed off: setup at SS fails (partial run, run 97) | 96, 97 |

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

Signed off: the partition in both revisions, on the mended RTL with the M6 bands (layouts of run 73):
SIGNOFF PASS in whole runs with `--record`, a0 with 28 checks (run 87) and b0 with 29 (run 88), which wrote
their figures to runs/signoff.csv (runs/signoff/spb_slice-a0.txt and spb_slice-b0.txt; runs/015). Nothing else is signed off. What each open item needs, with its figure, is here and in `signoff/pending`:

- Partition mutants: the partition's testbench now drives its cell store and checks that each data macro
  holds the word it last read in cycles without a read, which catches bank_ce[1] held at 1, the control
  mutant that survived run 61. Sign-off's mutant check then caught 100% of the control mutants (20 of 20)
  and 96.7% of all (29 of 30) (run 68, a0, `--only mutants`). The survivor holds u_stage0's len_bad at 0
  where it sets len_good, which only enables the cut at beat 16 or later of a frame that its answer has
  already dropped, so no bench that keeps to the interface can see it. The bank check judges rd_data in
  cycles that the interface description leaves undefined, and rests on each macro being clocked by its own
  accesses alone (specification, Memories). The whole runs with the bands (runs 87 and 88) include this
  check: 96.7% of all mutants and 100% of the control mutants caught, and 93.3% and 80.0% by the
  partition's own bench alone, which sign-off notes as what binds at a release.

- Top layout of the mended admission (commit 59d9a15) and the reserve check (commit 1120a19). Before the bands
  no placement routed (runs 49 to 72): in run 65, 2,052 nets had to cross x = 381 um where the spine alone
  holds 1,680 tracks, since over the partitions the top had only M7. Each partition now keeps its signal
  and clock wires off M6 at 15.104 to 40.512 um and 56.704 to 86.400 um from its south edge, and its
  abstract leaves M6 open there (runs 73 and 74). The top then routes with no router violation, and
  `make final-top` builds run 96: run 76's layout (synthesis at a 25% derate, 105,497 cells) with two ECO
  rounds. The first repairs slew, load, the port inputs' hold and the reset chain, and leaves setup alone
  on a layout that misses by over 40 ps, since setup repair there lost ground (runs 74 and 76); the second
  repairs the nets that the first left over a limit once routed (10 nets, 28 cells, run 96). In the flow it
  misses setup at SS by 118.3 ps (TNS -15.9 ns), with hold +9.2 ps at SS and +7.5 ps at FF. The routed
  netlist is EQUIVALENT to the RTL (`make equiv-routed-top`), and port buffers, Vt share and the routed
  floorplan pass on it (run 96); scan shift, four-state reset and the clock report passed on run 76, whose
  logic and clock tree it keeps. Sign-off's layout and timing checks on run 96 (partial run,
  runs/signoff/spb_top-a0-partial.txt): placement, grid, macros, lvs, parasitics, corners and routing pass,
  and no pin is over a slew or load limit; hold passes at every corner; setup fails at SS by 79.7 ps (356
  ends, -11.90 ns) and up_tuser's output budget by 46.5 ps; electrical fails only on its port buffer item.
  drc, power and ir were not run on run 96; on run 76 drc passed, and power and ir counted the partitions
  at nothing. Flat timing on run 76 fails setup at SS (-128.7 ps) and passes hold (+6.7 ps at FF) and scan
  shift. Where the time goes (runs/015): on the failing admission paths the logic between the registers
  alone takes 510 to 790 ps of the 1,000 ps period, the clock's OCV on the unshared part of the tree 43 to
  60 ps, and wire the rest, with routes up to 13 times the distance between their ends where a port's
  decision passes logic that the other ports share. The uplink's user bits miss because their lane
  registers are clocked 112 ps after the port budget's reference and sit 175 um from the centre pins. What
  was tried and not committed, with figures: runs/014 (three-operand compares, the router's high effort
  and routed repair, drop shares a cycle early, carry-save class rooms, a clock chain at the root, a 110 ps
  skew bound) and runs/015 (a looser skew bound at the tree stage, the admission or the user lane held to
  a region, the routed tree retuned with skew on purpose, which helped the user bits by 29 ps and cost the
  admission 8 ps). No clock or placement change closes the admission: its paths need less logic between
  registers, an RTL change that the interface description's cycle timing of the admission constrains.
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
- Revision b0. The top of b0, placed again from a0's routed netlist without its buffers, routes with no
  router violation; with both ECO rounds it misses setup at SS by 105.5 ps in the flow, hold met (runs 81
  and 97). Sign-off's layout and timing checks on it (partial run, runs/signoff/spb_top-b0-partial.txt):
  placement, grid, macros, lvs, parasitics, corners and routing pass, no pin is over a limit, hold passes
  (+2.0 ps at FF) and the output budgets are met; setup fails at SS by 110.9 ps (441 ends, -14.86 ns), and
  electrical only on its port buffer item. Runs 47 and 48, below, are of the RTL
  before the mend. Both levels were routed with GDS in run 47 and `make pin-compare` passed at both. The
  partition's whole run passed 29 checks and failed only record, since runs/signoff.csv had no row for
  spb_slice-b0 (run 48); a run with --record then wrote its figures, and the next whole run must pass it.
  The top of b0 of run 47 had no whole run; the checks that ended on it: slack (worst setup +0.5 ps at SS, worst hold +10.0 ps at FF), corners, parasitics, power (200 mW), ir (1.49% on VDD; 1.77% with the partition), grid, macros and routing pass, and electrical but for its port buffer item (runs/signoff/spb_top-b0-run47-partial.txt). Flat timing (+4.1 ps setup at SS, +9.3 ps hold at FF), scan shift, the routed floorplan, port buffers and equivalence pass on b0 too.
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
  interface description does not state. No packet reaches that window: the decoder takes one packet at a
  time and holds cfg_in_tready low until the packet's response has been placed, and one packet holds at
  most one RESERVE register, since every run of addresses from one RESERVE register to the next passes
  unmapped addresses (interface description, Configuration packets). No test reaches the window either.
- `reserve_raise` resets the core at its start, so in the sign-off bench it follows the `phase` run
  (`phase_reserve`). Behind `config`, whose last class sweep is still in flight when it returns, the reset
  reclassifies those frames and the run fails; it does not wait for the ports to drain.
