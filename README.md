# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The block is 1025.136 x 147.690 um in a0 (6.94:1)
and 1025.136 x 142.020 um in b0, where the MAC cluster takes a strip off the north edge.

Revision a0 of the partition is signed off in the final outline (SIGNOFF PASS, run 39). The top is **not
signed off**: it misses setup at SS by up to 44.8 ps, and its whole sign-off on the final layout had not
ended at this landing. In b0 the partition is routed and the top is not. See [Status](#status).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`). The RTL is that of commit cd166a2
(the uplink lane restructured after the freeze, see the specification's RTL freeze). The layouts are those
that commit 2579580 builds: run 39 for the partition and run 42 for the top, both in the specification's
final outline. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Measured, a0 | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +20.5 ps (sign-off); top -44.8 ps (flow, extracted), flat across both levels -36.1 ps (open) | runs 39, 42 |
| Hold at FF, 8 ps uncertainty | no violation | partition +2.9 ps (sign-off); top +7.1 ps (flow), flat +4.6 ps in both modes | runs 39, 42 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (`workload`); 100.0% after a stall has filled the buffer (`refill`); every cycle with up_tready high and a frame queued moves a beat (`stall_sweep`, and `ready_random` at 10 to 90%) | testbench runs on commit 6d3d107 |
| Partition cells | at most 1.5 x 12,000 | 10,810 | run 39 |
| Top (spine) cells | at most 1.5 x 100,000 | 97,240 logic cells (sign-off size check) | run 42 |
| Partition utilization outside the macros | 50% a0, 56% b0 | a0 49.6%, b0 55.4% (routed) | runs 39, 44 |
| Partition outline | at most 12,700 um2 | 122.688 x 102.330 um, 12,555 um2 | run 39 |
| Block outline | about 7:1, at most 152,000 um2 | 1025.136 x 147.690 um, 6.94:1, 151,402 um2 | run 42 |
| Channels between partitions | at most 10 um | 4.992 um | run 42 |
| Register clocks at ports | within 50 ps of the mean arrival | the lane registers take the spine's clock: every lane's registers lie within -25 and +31 ps of the mean at SS in the flow's timing of run 41; the sign-off audit has not ended on this layout | run 41 |
| A buffer at every port | sign-off's electrical check | partition met; top: every one of the 1,559 port bits meets a buffer first, 753 in the top and 806 in the partitions (`make port-buffers`) | runs 39, 42 |
| SLVT share of cells | at most 25% | partition 1.2%, top 15.0% (routed netlists) | runs 39, 42 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.29% (sign-off); top not measured: the whole run had not reached it | runs 39, 42 |
| Power at TT, workload | none given | 19.8 mW a partition (sign-off estimate); top not measured | runs 39, 42 |
| Equivalence, routed top with its RTL | proof | EQUIVALENT (`make equiv-routed-top`) | run 42 |
| Partition sign-off, a0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (runs/signoff/spb_slice-a0.txt) | run 39 |
| Top sign-off, a0 | SIGNOFF PASS | not reached: the whole run on this layout had not ended at the landing (see Status); setup at SS is missed, with rows in `signoff/pending` | run 42 |
| Revision b0 | every a0 target | partition routed at 55.4%, +21.8 ps setup, +9.6 ps hold, frozen logic and pins against a0; top failed global routing | run 44 |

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

`build/` holds every result and is never committed. `make signoff` has not been run on these layouts as one command. Its steps were run one
by one in this pass (UTC on 2026-12-21, beside other runs):

    layout spb_slice           2 min     synthesis to GDS and timing views, eight router threads
    layout spb_top            about 75 min, of which the ECO round took 39 (run 42)
    sign-off spb_slice       117 min     five jobs, SIGNOFF PASS (run 39)
    sign-off spb_top         started 09:54, had not ended at the landing (see Status)
    constraint audit spb_top started 09:54, had not ended at the landing
    project checks            about 20 min, run one by one

The earlier outline's `make signoff` took 4 hours 10 minutes from a clean clone (run 33). The top's whole
run needs more than this machine's 47 GB for about ten minutes, when the RTL check's read meets the mutant
check's model. `make memory`, the first step of `make signoff`, adds a swap file under /var/cache for the
shortfall when memory and swap together hold less than 80 GB, which needs root; on this machine it found a
40 GB swap file in place.

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and outline, sizes, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: both revisions' outline, pins, the b0 boundary, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

The partition is signed off in a0 in the final outline (run 39, SIGNOFF PASS, 29 checks). The top is not
signed off. Its layout in the final outline (run 42) routes clean and proves equal to its RTL, and every
project check passes on it except flat timing at SS. Its whole sign-off started at 09:54 UTC and had not
ended at this landing, which stops it; by then lock, design, size, structure, crossings, equiv and placement had passed, and rtl stood open under its row (the lines are in runs/009). Every open item stands in `signoff/pending` with its
figure and cause, or below:

- Setup at SS. The top misses by 44.8 ps in the flow (-36.1 ps flat with the partitions' netlists) on
  admission's prefix sums, whose candidate registers the crowded centre of the spine places 70 to 90 um
  from their logic, and by 32.9 ps on up_tdata's output budget, since the lanes' registers launch about
  100 ps after the capture reference once 5% OCV is taken on a 680 ps tree. The ECO's setup repair gained
  4.5 ps. A trial with both lane heads registered placed worse at the spine's centre (run 43). Placing
  admission and the queue manager on purpose is the next step (runs/009).
- Constraint audit and port clocks. The audit that clocks, sdc, constrained and exceptions share outlasts the
  whole run's time-out (rows marked as a fault of the command), and its own run with five times the
  time-outs had not ended at the landing. So the sign-off has not yet confirmed that the lane registers now
  sit within 50 ps of the mean clock arrival; the flow's timing of run 41 puts every lane's registers within
  -25 and +31 ps at SS.
- The top's whole run with the time-outs that the audit and the RTL read need (five times) was not tried:
  it could not have ended within this session once the layout was ready.
- RTL check at the top: a fault of the command (row in `signoff/pending`). `make equiv-routed-top` stands in
  and proves run 42's routed netlist equal to the RTL.
- Port buffers: the electrical check counts the MAC port bits, which meet only partition pins, as
  unbuffered (row marked as a fault of the command). `make port-buffers` stands in and passes on run 42.
- Slew and load: after the ECO the flow still counts 7 pins over a limit on 5 nets, which a second ECO round
  would have repaired; the sign-off electrical check had not run on it by the landing.
- Revision b0: the partition is routed and its frozen check passes, but the top of b0 fails global routing
  (run 44), so neither b0 sign-off, nor `make pin-compare` for the top, nor `make handoff REV=b0` has run.
  `make handoff REV=a0` needs the top's sign-off parasitics of this layout and has not run.
- `make signoff` has not been run as one command on these layouts.
- Mutants. The partition's own testbench (an extra bench of its sign-off) leaves only three survivors, each
  shown equivalent at the ports (runs/009). The top's two
  free-pool survivors fail `full_buffer` when applied by hand; the top's mutant check on the final RTL
  had not ended by the landing.
- Weaknesses found by the new testbench runs: the interface description does not say whether a one-cycle
  partition reset is allowed (the spine never makes one); the `full_buffer` run reaches the free-pool
  hazard only under the present bank rule; and `refill`'s 95% bound would pass a lane that loses one cycle
  in twenty, which the new runs' exact checks would catch.
- The edge probe of `cfg_cross` looks inside the design, so it runs in `make ci` but not in the sign-off
  bench.
