# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The design is **not signed off**: see
[Status](#status).

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`). Figures that rest on the SRAM
macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +6.5 ps (sign-off, routed); top -41.4 ps (routed, the flow's extraction; open) | runs 11 and 12 |
| Hold at FF, 8 ps uncertainty | no violation | partition +11.4 ps (sign-off); top +2.9 ps (flow) | runs 11 and 12 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`) | sign-off bench, run 11 |
| Partition cells | at most 1.5 x 50,000 | 10,810 | run 11 |
| Top (spine) cells | at most 1.5 x 36,000 | 95,477 (open) | run 12 |
| SLVT share of cells | at most 25% | partition 1.2%, top 12.6% (placed) | runs 9 and 8 |
| Partition utilization (cells outside the macros) | 50% a0, 56% b0 | a0 49.4% placed (run 9); b0 56.1% placed on an earlier netlist (run 2) | runs 9 and 2 |
| Channels between partitions | at most 10 um | 4.99 um | run 8 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.26% (sign-off); top not yet measured | run 11 |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 12 |
| Partition sign-off, a0 | SIGNOFF PASS | 25 checks pass; electrical and gate-level runs open, fixes not yet rerun | run 11 |
| Top sign-off, a0 | SIGNOFF PASS | first run stopped before timing, DRC and power finished | run 12 |

The runs of the table were made between commits 05c2b17 and e8f7870; the two partition fixes of commit
2573db6 and 5388123 have not been through a sign-off run yet. Revision b0 has only been placed.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, the installed `signoff` command (the project's sign-off), and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, design, testbench and mutant checks at both levels, the partition through detailed placement, its floorplan check, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, scan, power grid and placement (`REV=a0` or `b0`) |
| `make -k checks` | the project's own checks (scan shift, four-state reset, Vt share, floorplan) |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |
| `make signoff` | every level from synthesis to GDS, the sign-off of each level, and the project's own checks |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff/REV |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Status

The design is not signed off. Every open item stands in `signoff/pending` with its figure and cause. The main
ones are:

- The spine synthesizes to 95,477 cells against the specification's ceiling of 54,000. Admission and the
  queue manager each take about 45,000 (see the specification, Size).
- The routed top misses setup at SS by 41.4 ps on up_tready into the far lanes and on admission sums, and
  test_mode needs a buffer tree.
- The top's first whole sign-off run was stopped before its timing, DRC and power checks; its clock-domain
  crossings are not listed yet.
- The partition's two remaining sign-off misses (scan_en slew and one gate-level start state) have fixes in
  the flow and the RTL that have not been rerun.
- The RTL is not frozen, and revision b0 has only been placed.

Model and check scripts that are the project's own (scan shift, four-state reset, Vt share, IR share, flat
timing, clock report) are run by `make -k checks`; flat timing and the top's IR share wait for a complete
top sign-off run.
