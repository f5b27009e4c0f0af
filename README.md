# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The design is **not signed off**: see
[Status](#status).

![Placed partition, a0](doc/images/spb_slice_a0_placed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`). Figures that rest on the SRAM
macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C), placed | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +93.6 ps, top +14.1 ps (placement parasitics, ideal clocks) | runs 9 and 8 |
| Hold at FF, 8 ps uncertainty | no violation | not yet measured on a level with a clock tree | |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`) | sign-off bench |
| Partition cells | at most 1.5 x 50,000 | 10,810 | synthesis of run 9 |
| Top (spine) cells | at most 1.5 x 36,000 | 95,477 (open item) | synthesis of run 8 |
| SLVT share of cells | at most 25% | partition 1.2%, top 12.6% (placed) | runs 9 and 8 |
| Partition utilization | 50% a0, 56% b0 | a0 49.4% (run 9), b0 56.1% (run 2, earlier netlist) | runs 9 and 2 |
| Channels between partitions | at most 10 um | 4.99 um | run 8 |
| Static IR drop | 3% in all: 1% partition, 2% top | not yet measured | |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 8 |

The runs of the table were made at commit 05c2b17.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, the installed `signoff` command (the project's sign-off), and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, design and testbench checks at both levels, the partition through detailed placement, its floorplan check, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, scan, power grid and placement (`REV=a0` or `b0`) |
| `make -k checks` | the project's own checks (scan shift, four-state reset, Vt share, floorplan) |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Status

Open items are listed in `signoff/pending` with their figures.
