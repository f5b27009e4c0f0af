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
8abf59c. The partition's layout is run 22's and the top's is run 25's, which the layout scripts of commit
9fe7eca build from the committed files. Figures that rest on the SRAM macros' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +14.6 ps (sign-off); top +11.4 ps (sign-off); flat across both levels +13.6 ps | runs 22 and 26 |
| Hold at FF, 8 ps uncertainty | no violation | partition +9.9 ps (sign-off); top +13.4 ps functional and +12.7 ps in scan shift (sign-off); flat +11.5 ps | runs 22 and 26 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`); 100.0% after an uplink stall has filled the buffer (run `refill`) | sign-off bench, runs 22 and 26 |
| Partition cells | at most 1.5 x 50,000 | 10,810 | run 22 |
| Top (spine) cells | at most 1.5 x 36,000 | 94,637 logic cells (open) | run 26 |
| Slew and load at every pin | the cells' Liberty limits (0.32 ns slew) | partition met; top 54 pins over the slew limit at SS, worst 0.458 ns, and one 0.07 fF over its load limit (open) | runs 22 and 26 |
| SLVT share of cells | at most 25% | partition 1.2%, top 15.5% (routed netlists) | runs 22 and 25 |
| Partition utilization (cells outside the macros) | 50% a0, 56% b0 | a0 54.3% routed (open; the outline for 50% is in the specification) | run 22 |
| Channels between partitions | at most 10 um | 4.99 um | run 25 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.28%, top 1.27% (8.9 mV), 1.55% for both together (`make ir-share`) | runs 22 and 26 |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 25 |
| Power at TT, workload | none given | 199.9 mW for the block, 20.0 mW a partition (estimate) | runs 22 and 26 |
| Partition sign-off, a0 | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (excerpt in runs/signoff/spb_slice-a0.txt) | runs 22 and 28 |
| Top sign-off, a0 | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, size, rtl and electrical are open, and the four checks of the constraint audit timed out (excerpt in runs/signoff/spb_top-a0.txt) | run 26 |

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
| `make -k checks` | the project's own checks: scan shift through every chain, four-state reset, Vt share, routed floorplan, clock report, IR share, flat timing, and equivalence of the routed top with its RTL |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of each level, the top's constraint audit again with tripled time-outs, and the project's own checks |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff/REV |

`build/` holds every result and is never committed. From a clean checkout of commit d7be544, synthesis to
GDS of both levels took 21.6 minutes on eight router threads (the partition about 1.5 minutes of it), beside
a sign-off run. The top's routing, ECO rounds and final database with the limit repair of commit 9fe7eca
took 13 minutes (run 25). The partition's whole sign-off took 54 minutes at six jobs (run 22) and the
top's 3 hours 7 minutes at six jobs (run 26). The top's run needs more than this machine's 47 GB for about
ten minutes, when the RTL check's read meets the mutant check's model: run 26 went through on a 40 GB swap
file added by hand, which nothing in the build sets up. `make signoff` runs all of it as one command;
in this pass its parts were run one by one (see Status).

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

The partition is signed off in a0. The top is not: its whole sign-off run (run 26) ended with SIGNOFF FAIL.
It passed 22 checks, timing among them, left size, rtl and electrical open under their rows in
`signoff/pending`, and failed clocks, sdc, constrained and exceptions, whose shared constraint audit ran
past its 60-minute time-out. Every open item stands in `signoff/pending` with its figure and cause, or
below:

- The spine synthesizes to 94,637 logic cells against the specification's ceiling of 54,000. Admission and
  the queue manager each take about 45,000 (see the specification, Size). Meeting the ceiling needs the
  storage in macros or a smaller judgement, which is an architecture change.
- Electrical: 54 pins over the 0.32 ns slew limit at SS (worst 0.458 ns), 18 at TT and 15 at FF, and one pin
  0.07 fF over its load limit. They lie mostly at repair buffers and lane registers on long nets between the
  uplink lanes and in the admission unit, whose routes run round the crowded rows under the partitions.
  Run 25 repairs the nets near a limit at global route, which cut the misses from 226. Buffers placed on
  the routes would mend the rest, and need a new layout and a new whole run.
- The RTL check can't run at the top. With the default time-out it stops the read after 15 minutes; with
  the time-outs tripled the read writes an 8.4 GB gate list whose loading ran the machine out of memory
  (run 25). The row names it a fault of the command. The equivalence flow stands in and proves the routed
  netlist of the top equal to its RTL (`make equiv-routed-top`), and the sign-off equiv check proves it
  equal to the synthesized netlist.
- The constraint audit that clocks, sdc, constrained and exceptions share traces each of the top's 1,559
  ports twice, on one thread, and the 60-minute time-out stopped it in run 26. Run alone with tripled
  time-outs (run 27, begun at 21:12 UTC), its first pass took 61 minutes, and its second was still running
  when this pass was landed. The early run of the same three constraint checks on the routed DEF, with
  ideal clocks and no parasitics, passes in 10 minutes (run 29).
- The routed partition uses 54.3% of its area outside the macros against 50% (`make floorplan-routed`
  fails). The specification gives the outline that brings it to 50% and the b0 and block outlines that
  follow; this pass was laid out in the earlier outline. The block's aspect is 6.2:1 against about 7:1.
- Revision b0 has only been placed, on an earlier netlist.
- `make signoff` was run in parts: the layouts were rebuilt with make, and the sign-off runs and the project's
  checks (`make -k checks`, excerpts in runs/checks-a0.txt) ran on them. Of the checks, only the routed
  utilization fails.
- The testbench changes made after run 26 (the end of `xoff` and the `candidates` fill) are in no whole run
  of the top yet. The top's design and bench checks alone pass on them (16 of 16 runs, run 30), and the
  partition's whole run 28 is on that testbench and passes, with the new run `xoff_reset`. The two planted
  faults were run by the faults check alone, at three jobs, and both were caught.
- Mutant survivors. In the top's run 26: two free-pool rows (rtl/spb_free_pool.sv:137 and 245) and two SRAM
  address bits inverted at every access, which the command's survivor analysis ran out of time to set
  aside. In the partition's run 22: seven, of which the XOFF reset is caught by `xoff_reset` in run 28; the
  other six showed no effect at the top's ports (runs/007), and a testbench of the partition alone, not written,
  could reach the send scheduler's three.
- The edge probe of `cfg_cross` looks inside the design, so it runs in `make ci` but not in the sign-off
  bench.
