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
below (SIGNOFF PASS, runs 87 and 88). The top is **not signed off**. The admission counters were mended after
the top's earlier layouts (commit 59d9a15, so that a reserve admission leaves the shared pool alone and a
dropped candidate is credited in the next cycle), and the RESERVE write check then reads the same pool.
About 2,050 nets must then cross the spine's busiest line, so each partition keeps two bands of M6 free for
the top's east-west wires. The uplink's user lane drives up_tuser and up_tlast from registers (commit
212abff), and the top is placed at a density of 0.60. `make final-top` builds run 114 in a0 and run 116 in
b0. Both route with no router violation and meet hold, and a0 meets up_tuser's output budget, but both
**miss setup at SS**: a0 by 54.3 ps in the flow and 54.4 ps in sign-off's timing, b0 by 108.4 ps in the
flow and 108.1 ps in sign-off's timing. The failing ends are spread over the admission's sums, credits,
rooms and decisions, the link store's write data and the partitions' inputs
(runs/015_top_setup_causes.rst, runs/016_user_lane_and_density.rst). The layouts of runs
46 (a0) and 47 (b0), which commit c5cb2f6 built and which met setup and hold in sign-off's timing, are of
the RTL before the mend. Revision
b0 of both levels keeps a0's pins (`make pin-compare`, run 116).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`, run 45 on in
runs/010_routability_closure.rst to runs/016_user_lane_and_density.rst). The partition's RTL is unchanged
since commit cd166a2, and its layouts are those of runs 87 and 88. The top's figures of runs 109 to 117 are
of the present RTL and of the layouts that `make final-top` builds (run 114 in a0, run 116 in b0; run 109
is run 114 before its ECO's core reset chain). Figures marked "before the mend" (runs 46 to 48) are of the
RTL of commit cd166a2 and the layouts of commit c5cb2f6 (see the specification's RTL freeze). Figures that
rest on the SRAM macros' typical-only views are estimates.
"Sign-off, partial" marks a `signoff run --only` on the named layout, which is no sign-off.

| Target | Specification | Measured, a0 | Measured, b0 | Run |
|---|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +13.7 ps (sign-off, run 87); present top -54.4 ps (sign-off timing, partial, run 117) and -54.3 ps (flow, run 114), with up_tuser's 550 ps output budget met; top before the mend +3.6 ps (sign-off timing, partial, run 48) | partition +14.5 ps (sign-off, run 88); present top -108.4 ps (flow, run 116); -108.1 ps (sign-off timing, partial, run 119); top before the mend +0.5 ps | 48, 87, 88, 114, 116, 117, 119 |
| Hold at FF, 8 ps uncertainty | no violation | partition +5.5 ps (sign-off, run 87); present top +5.3 ps (sign-off timing, partial, run 117) and +12.2 ps (flow, run 114) | partition +9.7 ps (sign-off, run 88); present top +0.3 ps (flow, run 116); +1.9 ps (sign-off timing, partial, run 119) | 87, 88, 114, 116, 117, 119 |
| Slew and load | Liberty's limits, 0.32 ns slew | partition met (sign-off); present top: no pin over a limit (sign-off, partial, run 117) | partition met (sign-off); present top : no pin over a limit (sign-off, partial, run 119) | 87, 88, 117, 119 |
| Throughput, whole-cell frames on every port | at least 99.9% of the cycles with up_tready high and a frame queued | 100.0% (`workload`); 100.0% after a stall has filled the buffer (`refill`); every cycle with up_tready high and a frame queued moves a beat (`stall_sweep`, and `ready_random` at 10 to 90%) | the same netlist | testbench runs, 24 of 24 on the present RTL |
| Partition cells | at most 1.5 x 12,000 | 10,810 | a0's netlist | 48 |
| Top (spine) cells | at most 1.5 x 100,000 | 104,064 cells from synthesis of the present RTL; 97,240 logic cells before the mend (sign-off size check) | a0's netlist | 48, 114 |
| Partition utilization outside the macros | 50% a0, 56% b0 | 49.6% (routed) | 55.6% (routed) | 47, 48 |
| Partition outline | at most 12,700 um2 | 122.688 x 102.330 um, 12,555 um2 | 122.688 x 96.660 um, 11,859 um2 | 47, 48 |
| Block outline | about 7:1, at most 152,000 um2 | 1025.136 x 147.690 um, 6.94:1, 151,402 um2 | 1025.136 x 142.020 um, 7.22:1, 145,590 um2 | 46, 47 |
| Channels between partitions | at most 10 um | 4.992 um | 4.992 um | 46, 47 |
| b0 pins against a0 | E, W, S unmoved; N moved by the strip, in order | | both levels pass (`make pin-compare`) | 47 |
| Register clocks at ports | within 50 ps of the mean arrival | sign-off's constraint audit that judges this has not ended on a layout of the mended RTL (stopped by its time-out on run 76's layout, run 94) | not run | 94 |
| A buffer at every port | sign-off's electrical check | partition met; top: every one of the 1,559 port bits meets a buffer first (`make port-buffers`) | the same (`make port-buffers REV=b0`) | 114, 116 |
| SLVT share of cells | at most 25% | partition 4.8%, top 23.1% of 138,228 cells (routed netlists) | partition 1.0%, top 20.6% of 141,574 cells | 114, 116 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.29% (sign-off); top 0.68% on VDD, 0.78% on VSS (sign-off, partial, run 109); both levels together 1.57% before the mend (run 48) | partition 0.28% (sign-off); top 1.49% on VDD, 1.25% on VSS before the mend (sign-off, partial) | 48, 109 |
| Power at TT, workload | none given | 19.8 mW a partition (sign-off estimate); top 201 mW for the block with its partitions before the mend (sign-off, partial); the power check passed on run 109 | partition 19.7 mW; block 200 mW before the mend (sign-off, partial) | 48, 109 |
| Equivalence, routed top with its RTL | proof | EQUIVALENT (`make equiv-routed-top`) | EQUIVALENT | 114, 116 |
| Scan shift through every chain | every chain | both levels pass | both levels pass | 114, 116 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the M6 bands, 28 checks, a whole run with `--record` (runs/signoff/spb_slice-a0.txt) | SIGNOFF PASS with the bands, 29 checks, `--record` (runs/signoff/spb_slice-b0.txt) | 87, 88 |
| Top sign-off | SIGNOFF PASS | not signed off: setup at SS fails (partial run 117); no whole run on a layout of the mended RTL | not signed off: setup at SS fails (partial run 119) | 117, 119 |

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
UTC on 2026-12-26, beside other runs):

    memory                   seconds     make memory added a 34 GB swap file (80 GB in all)
    layout spb_slice         about 5 min   synthesis of the partition, then its layout to GDS and timing views, a0 and b0
    layout spb_top a0        about 20 min  eight router threads: synthesis 5 min, routing 8.5 min, the ECO rounds 2.5 min (run 109)
    layout spb_top b0        about 30 min  from a0's routed netlist: routing 20 min beside other runs (run 110)
    sign-off spb_slice       not run again; SIGNOFF PASS in runs 87 and 88
    sign-off spb_top         not run as in make signoff; see Status
    project checks           run one by one: scan shift, four-state reset and clock report 10 min, equivalence 2 min

The earlier outline's `make signoff` took 4 hours 10 minutes from a clean clone (run 33). The top's whole
run needs more than this machine's 47 GB for about ten minutes, when the RTL check's read meets the mutant
check's model. `make memory`, the first step of `make signoff`, adds a swap file under /var/cache for the
shortfall when memory and swap together hold less than 80 GB, which needs root.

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
their figures to runs/signoff.csv (runs/signoff/spb_slice-a0.txt and spb_slice-b0.txt; runs/015). The
partition's sign-off bench also reads the top's RTL, and those runs read it before the user lane's change
of commit 212abff; the partition's own RTL and layouts are unchanged, and it was not signed off again after
that change. Nothing else is signed off. What each open item needs, with its figure, is here and in `signoff/pending`:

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

- Top of a0 (run 114, `make final-top` at the present commit): synthesis gives 104,064 cells, placement
  at density 0.60, and two ECO rounds on the routed layout. The first repairs the nets over a slew or load
  limit (with slew judged against 310 ps, since sign-off reads some pins a few percent slower than the
  flow), puts the delay chains on both reset synchronizers' paths for scan shift, and a port buffer in
  front of any load left on an input's own net; the second repairs what the first left over a limit once
  routed. Setup repair stays off beyond 40 ps of negative slack, since it lost ground on runs 74, 76 and
  107. In the flow it misses setup at SS by 54.3 ps (TNS -5.85 ns), with hold +20.1 ps at SS and +12.2 ps
  at FF and no router violation. The routed netlist is EQUIVALENT to the RTL (`make equiv-routed-top`), and
  port buffers, Vt share and the routed floorplan pass. Sign-off's checks on it (partial run 117,
  runs/signoff/spb_top-a0-partial.txt): placement, routing, parasitics and corners pass; setup fails at SS by 54.4 ps (287 of 48,923 ends, -4.38 ns in all, worst u_qm.write_addr_q[3] to u_slice0/wr_addr[3]), and every other slack item passes: up_tuser's output budget by 79.6 ps, hold at every corner (worst +5.3 ps at FF, scan_in[31] into partition 7), and the core reset's removal in scan shift (+3.6 ps at FF). Electrical fails only on its port buffer item, and no pin is over a slew or load limit. drc, lvs, grid, macros, power and ir were not run again on run 114 (see run 109 below). Scan shift at both levels, the four-state reset check and the clock report pass on it too.
- Sign-off's checks on run 109, the same layout before the core reset chain and the 310 ps slew finding
  (partial, stopped before drc had ended, runs/signoff/spb_top-a0-run109-partial.txt): placement, grid,
  lvs, macros, power, ir (0.68% on VDD, 0.78% on VSS, the partitions counted at their Liberty's power
  alone) and corners passed; slack failed on setup at SS (-55.0 ps, 292 ends) and on the core reset's
  removal and hold in scan shift (-90.4 ps at SS), and electrical on one pin at 327.1 ps of slew and its
  port buffer item. Those two faults led to the ECO's core reset chain and slew finding limit.
- Where the top's setup goes: on run 109, timed by a script of this pass on the ECO's parasitics, 362 ends
  fail at -4.2 to -52.4 ps, spread over the link store's write data and the admission's class sums, port
  counts, class credits, unused-cell sums, prefix sums, decisions, lone checks and rooms (runs/016). On the
  admission's failing paths of runs 76 and 96 the logic between the registers alone took 510 to 790 ps of
  the 1,000 ps period (runs/015). RTL trials that shortened that logic (rooms from terms scaled a cycle
  ahead, three-operand compares, rooms kept per group of ports) and higher synthesis aims all added cells
  to the spine and lost 130 to 290 ps at placement (runs/016); none is committed.
- Top of b0 (run 116, `make final-top REV=b0` after run 114): placed again from a0's routed netlist without
  its buffers, it routes with no router violation and misses setup at SS by 108.4 ps in the flow, with
  hold met. Its routed netlist is EQUIVALENT to the RTL; port buffers, Vt share,
  the routed floorplan, scan shift at both levels and the four-state reset check pass, and `make
  pin-compare` passes at both levels. Sign-off's checks on it (partial run 119,
  runs/signoff/spb_top-b0-partial.txt): setup fails at SS by 108.1 ps (723 ends, -26.02 ns), worst on two
  MAC port inputs of partition 2 that the ECO gave hold buffers without looking at their setup, and past
  them on the admission (-97.7 ps) and the dequeue; every other slack item passes, hold at FF by 1.9 ps;
  placement, parasitics and corners pass, and so does routing with no violation, and electrical fails only on its port buffer item.
- Sign-off's RTL checks of the top on the present RTL (run 115, `--only lock,design,bench,coverage,mutants`,
  runs/signoff/spb_top-a0-rtl-run115.txt): the bench passes all 16 items, and 100% of all mutants (30 of
  30) and of the control mutants (20 of 20) are caught. Coverage could not run there: its compile outlasted
  the 60-minute time-out beside the layout runs. Coverage alone then passed (run 118, runs/signoff/spb_top-a0-coverage-run118.txt): 99.6% of lines (1,961 of 1,969) and 98.35% of branches (596 of 606), with no uncovered point in the uplink lane. The testbench's own 24 runs pass
  (`tb/run_bench.sh`), and `make lane-proof` proves the user lane with registered heads equal to the
  direct lane.
- No whole sign-off run of the top has ended on any layout of the mended RTL. The last whole run with five
  times the time-outs (run 48, on run 46's layout) was stopped before extraction, since its constraint
  audit alone takes over three hours; its RTL read held the sign-off process over 40 GB.
- Constraint audit (clocks, sdc, constrained, exceptions): a fault of the command in the whole run (rows in
  `signoff/pending`). Its stand-in, the same four checks alone with five times the time-outs, takes about
  3 h 20 min and has not been run on the present layouts, so sign-off has not judged the port registers'
  50 ps window on them.
- RTL check at the top: a fault of the command (row in `signoff/pending`); `make equiv-routed-top` stands in
  and proves the routed netlists of runs 114 and 116 equal to the RTL.
- Port buffers: sign-off's electrical check counts the MAC port bits, which meet only partition pins, as
  unbuffered (row marked as a fault of the command). `make port-buffers` stands in and passes on runs 114
  and 116.
- Hand-off: `make handoff` has not been run on the present layouts; it collected every view of both levels
  of runs 46 and 47.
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
