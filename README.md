# Upstream shared packet buffer

The upstream shared packet buffer of a 16-port PON OLT switch-on-chip, in ASAP7 at 1.0 GHz. Sixteen MAC
ports deliver Ethernet frames over 32-bit AXI4-Stream. Each frame is admitted or dropped at its head, cut
into 64-byte cells and queued in one of eight classes in a 2,048-cell memory that is bit-sliced over eight
hardened partitions (`spb_slice`, 8 data macros and 1 link macro each). The spine (`spb_top`) along the south
edge transposes cells across the partitions, keeps the free pool, the admission counters and the class
queues, and sends frames out over one 512-bit AXI4-Stream uplink by strict priority and weighted round robin.
Configuration packets arrive on their own 312.5 MHz clock. The RTL is frozen at commit 8abf59c. The
partition is signed off in a0; the top is **not signed off**: see [Status](#status).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`), all on the frozen RTL of commit
8abf59c. Runs 22 and 23 are the layouts that the layout scripts of commit d7be544 build from a clean
checkout (same DEF and netlists at both levels). Figures that rest on the SRAM macros' typical-only views
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +14.6 ps (sign-off); top +8.0 ps (sign-off); flat across both levels +16.8 ps | runs 22 and 23 |
| Hold at FF, 8 ps uncertainty | no violation | partition +9.9 ps (sign-off); top +11.4 ps in both modes (sign-off), scan shift's reset removal mended by the ECO; flat +9.6 ps | runs 22 and 23 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`); 100.0% after an uplink stall has filled the buffer (run `refill`) | sign-off bench, run 22 |
| Partition cells | at most 1.5 x 50,000 | 10,810 | run 22 |
| Top (spine) cells | at most 1.5 x 36,000 | 94,637 logic cells (open) | run 23 |
| SLVT share of cells | at most 25% | partition 1.2%, top 14.6% (routed netlists) | runs 22 and 23 |
| Partition utilization (cells outside the macros) | 50% a0, 56% b0 | a0 54.3% routed (open; the outline for 50% is in the specification) | run 22 |
| Channels between partitions | at most 10 um | 4.99 um | run 23 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.28% (sign-off); top 1.27% on VSS and 1.20% on VDD (sign-off IR check's log), 1.55% with the partition; `make ir-share` waits for the run's report | runs 22 and 23 |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 23 |
| Partition sign-off, a0 | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (excerpt in runs/signoff/spb_slice-a0.txt) | run 22 |
| Top sign-off, a0 | SIGNOFF PASS | not signed off: its whole run had passed 17 checks, left size and electrical open and failed slack only on a stale pending row by 16:51 UTC, and had not ended: DRC, rtl, mutants, clocks and the constraint checks were still running. DRC alone, at ten jobs, passed (3 of 3 items, on the 304 windows that the check draws) (excerpt in runs/signoff/spb_top-a0.txt) | run 23 |

Revision b0 has only been placed, on an earlier netlist.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3 with pytest, the installed `signoff` command (the project's sign-off), and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` lists with their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, every testbench run, design, testbench, coverage and mutant checks at both levels, the partition through detailed placement, its floorplan check, equivalence of that netlist with the RTL, and early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of each level |
| `make final-slice final-top` | each level to its routed layout, GDS, abstract and timing views (`REV=a0` or `b0`) |
| `make -k checks` | the project's own checks: scan shift through every chain, four-state reset, Vt share, routed floorplan, clock report, IR share and flat timing |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |
| `make signoff` | every level from synthesis to GDS, the sign-off of each level, and the project's own checks |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff/REV |

`build/` holds every result and is never committed. From a clean checkout of commit d7be544, synthesis to
GDS of both levels took 21.6 minutes on eight router threads (the partition about 1.5 minutes of it), beside
a sign-off run, and gave the same DEF and netlists as runs 22 and 23. The partition's whole sign-off took
54 minutes at six jobs and the top's over four hours (not ended at this stop) at three jobs. `make signoff` runs all of it as one command;
in this pass its parts were run one by one (see Status).

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

The partition is signed off in a0. The top is not: its whole sign-off run (run 23) had passed 17 checks, left size and electrical open and failed slack only on a stale pending row by 16:51 UTC, and had not ended: DRC, rtl, mutants, clocks and the constraint checks were still running. DRC alone, at ten jobs, passed (3 of 3 items, on the 304 windows that the check draws). Every open
item stands in `signoff/pending` with its figure and cause, or below:

- The spine synthesizes to 94,637 logic cells against the specification's ceiling of 54,000. Admission and
  the queue manager each take about 45,000 (see the specification, Size). Meeting the ceiling needs the
  storage in macros or a smaller judgement, which is an architecture change.
- Electrical: 226 pins over the 0.32 ns slew limit at SS (worst 0.553 ns on a clock gate's SE pin, on the scan enable's tree), 38 at TT and 28 at FF, and one pin 0.2 fF over its capacitance limit (run 23, as in run 21). The top's routing stage can repair the nets near a limit on the global routes
  (`route_repair_limits` in the closure settings): on that layout (run 24a) sign-off's electrical check read 54
  pins over at SS (worst 0.458 ns) and slack passed (+11.4 ps setup at SS, +12.7 ps hold), but the layout was
  not signed off whole, so the repair is off. The rest are long nets between the uplink lanes and in the
  admission unit whose routes run round the crowded rows under the partitions.
- The slack check of run 23 passed every timing item and failed only on the pending row of run 21's
  shift-mode removal, which the row's run had read and which the ECO has since mended (the row is removed).
- The routed partition uses 54.3% of its area outside the macros against 50% (`make floorplan-routed`
  fails). The specification gives the outline that brings it to 50% and the b0 and block outlines that
  follow; this pass was laid out in the earlier outline. The block's aspect is 6.2:1 against about 7:1.
- Revision b0 has only been placed, on an earlier netlist.
- `make signoff` was run in parts: a clean checkout rebuilt both levels to the same DEF and netlists, and the
  two sign-off runs and the project's checks (`make -k checks`, excerpts in runs/checks-a0.txt) ran on those
  layouts. Of the checks, only the routed utilization fails.
- Two testbench checks were never seen to fail on any input that was run: the old-or-new check of
  `cfg_cross` and the shared head behind a dropped candidate in `candidates`. The edge probe of `cfg_cross`
  looks inside the design, so it runs in `make ci` but not in the sign-off bench.
- The partition's mutant check passes with three survivors that still need a better test: rst_n inverted in
  the logic of port_xoff (rtl/spb_slice.sv:143), the reset term of u_stage0.hd_bad stuck at 0
  (rtl/spb_staging.sv:375), and len_bad stuck at 0 in u_stage0.len_good (rtl/spb_staging.sv:338).
