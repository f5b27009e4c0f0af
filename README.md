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
8abf59c with the layout scripts of commit 9b35598. Figures that rest on the SRAM macros' typical-only views
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +14.6 ps (sign-off); top +8.0 ps (sign-off timing report of run 21) | runs 19 and 21 |
| Hold at FF, 8 ps uncertainty | no violation | partition +9.9 ps (sign-off); top +11.4 ps in the functional mode; -29.6 ps in scan shift on the management reset's removal at its synchronizer (open) | runs 19 and 21 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`); 100.0% after an uplink stall has filled the buffer (run `refill`) | sign-off bench, run 19 |
| Partition cells | at most 1.5 x 50,000 | 10,810 | run 19 |
| Top (spine) cells | at most 1.5 x 36,000 | 94,637 logic cells (open) | run 21 |
| SLVT share of cells | at most 25% | partition 1.2%, top 14.6% (routed netlists) | runs 19 and 21 |
| Partition utilization (cells outside the macros) | 50% a0, 56% b0 | a0 54.4% routed (open; the outline for 50% is in the specification) | run 19 |
| Channels between partitions | at most 10 um | 4.99 um | run 21 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.28% (sign-off); top not measured yet (open) | runs 19 and 21 |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 21 |
| Partition sign-off, a0 | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (excerpt in runs/signoff/spb_slice-a0.txt) | run 19 |
| Top sign-off, a0 | SIGNOFF PASS | not signed off: 13 checks passed and 3 failed (crossings, slack, electrical) when this was written, the rest still running (excerpt in runs/signoff/spb_top-a0.txt) | run 21 |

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

`build/` holds every result and is never committed. From a clean checkout, synthesis to GDS took 104 s for
the partition and 1,307 s for the top (synthesis included, beside two sign-off runs) on eight router threads, and gave the same DEF and netlist as the
runs in the table. The partition's whole sign-off took about 45 minutes at six jobs and the top's
run took over two hours at three jobs, and had not ended when this was written.

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

The partition is signed off in a0. The top is not, and every open item stands in `signoff/pending` with its
figure and cause, or below while its sign-off run was still going:

- The spine synthesizes to 94,637 logic cells against the specification's ceiling of 54,000. Admission and
  the queue manager each take about 45,000 (see the specification, Size). Meeting the ceiling needs the
  storage in macros or a smaller judgement, which is an architecture change.
- In scan shift the tester drives rst_mgmt_n as a synchronous input, and its removal at the management
  reset synchronizer misses by 29.6 ps at SS (19.7 ps at FF by flat timing). The layout repairs hold only in
  the functional mode, where the reset pins have no hold check. Delay buffers on rst_mgmt_n ahead of the
  synchronizer are the fix; they were not made in this pass.
- The top's whole sign-off run (run 21) had passed lock, design, structure, equivalence, LVS, placement,
  grid, bench, macros, coverage, parasitics, corners and power when this was written, with rtl, gatesim,
  mutants, IR, DRC, clocks and the rest still running. It failed crossings on one unlisted entry, which was
  then added; a crossings run on the same layout passes 9 of 9 items. Its slack check passes 42 of 45 items
  (+8.0 ps of setup at SS and +11.4 ps of hold at FF in the functional mode) and fails only the shift-mode
  removal below.
- The top fails electrical: 226 pins over the 0.32 ns slew limit at SS, worst 0.553 ns on a clock gate's SE
  pin, on the scan enable's tree. Case analysis hides that net from the routing stage's repair, which the
  partition's flow already lifts and the top's does not yet. One pin is 0.2 fF over its capacitance limit.
- Flat timing of the top with every partition's netlist and wires (`make flat-timing`) reads +16.8 ps of
  setup and +24.2 ps of hold at SS and +9.6 ps of hold at FF in the functional mode, and the shift-mode
  removal miss above. The check still fails in every run, because 205 full-adder outputs (FAx1 SN and CON)
  stay without parasitics although the extracted SPEF holds their nets; the cause was not found.
- The routed partition uses 54.4% of its area outside the macros against 50%. The specification gives the
  outline that brings it to 50% and the b0 and block outlines that follow; this pass was laid out in the
  earlier outline. The block's aspect is 6.2:1 against about 7:1.
- Revision b0 has only been placed, on an earlier netlist. The IR share of the two levels (`make ir-share`)
  waits for the top's IR figure.
- `make signoff` was run in pieces: a clean checkout rebuilt both levels to the same DEF and netlist, and
  the two sign-off runs and the project's checks ran on those layouts.
- Two testbench checks were never seen to fail on any input that was run: the old-or-new check of
  `cfg_cross` and the shared head behind a dropped candidate in `candidates`. The edge probe of `cfg_cross`
  looks inside the design, so it runs in `make ci` but not in the sign-off bench.
- The partition's mutant check passes with three survivors that still need a better test: rst_n inverted in
  the logic of port_xoff (rtl/spb_slice.sv:143), the reset term of u_stage0.hd_bad stuck at 0
  (rtl/spb_staging.sv:375), and len_bad stuck at 0 in u_stage0.len_good (rtl/spb_staging.sv:338).
