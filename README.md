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
8abf59c. The partition's layout is run 22's, which `make signoff` rebuilt byte for byte in run 33. The
top's whole sign-off (runs 26 and 33) is on run 25's layout, which commit 6b40de9 builds. From commit
7300a48 the flow builds run 34's layout instead, which repairs the nets over a slew or load limit in the
ECO; it has had the layout and timing checks of the sign-off (run 35) and the project's checks but the IR
share, not yet a whole run. Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +14.6 ps (sign-off); top +11.4 ps (sign-off, run 25's layout), +11.9 ps (sign-off slack check, run 34's layout); flat across both levels +11.2 ps (run 34's layout) | runs 33, 35 and 34 |
| Hold at FF, 8 ps uncertainty | no violation | partition +9.9 ps (sign-off); top +13.4 ps functional and +12.7 ps in scan shift (sign-off, run 25's layout), +13.7 ps and +12.7 ps (run 34's layout); flat +12.1 ps | runs 33, 35 and 34 |
| Throughput, whole-cell frames on every port | at least 99.9% | 100.0% (testbench run `workload`); 100.0% after an uplink stall has filled the buffer (run `refill`) | sign-off bench, run 33 |
| Partition cells | at most 1.5 x 50,000 | 10,810 | run 22 |
| Top (spine) cells | at most 1.5 x 36,000 | 94,637 logic cells (open) | run 33 |
| Slew and load at every pin | the cells' Liberty limits (0.32 ns slew) | partition met; top met on run 34's layout (sign-off electrical check), against 54 slew pins and one load pin over on run 25's | runs 33 and 35 |
| A buffer at every port | sign-off's electrical check | partition met; top: the check counts the 804 MAC port bits, which meet only partition pins, as unbuffered (listed as a fault of the command); each meets the partition's own port buffer (`make port-buffers`) | runs 33 and 35 |
| Register clocks at ports | within 50 ps of the mean arrival (sign-off clocks check) | top: 32 of 3,684 port registers over at SS, worst 64.5 ps, the uplink lanes' delayed registers (open); within at TT and FF | run 31 |
| SLVT share of cells | at most 25% | partition 1.2%, top 15.4% (routed netlists) | runs 22 and 34 |
| Partition utilization (cells outside the macros) | 50% a0, 56% b0 | a0 54.3% routed (open; the outline for 50% is in the specification) | run 22 |
| Channels between partitions | at most 10 um | 4.99 um | run 25 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.28%, top 1.27% (8.9 mV), 1.55% for both together (`make ir-share`) | run 33 |
| Block outline | about 7:1 | 942.2 x 152.6 um (6.2:1) | run 25 |
| Power at TT, workload | none given | 199.9 mW for the block, 20.0 mW a partition (estimate) | run 33 |
| Partition sign-off, a0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (excerpt in runs/signoff/spb_slice-a0.txt) | run 33 |
| Top sign-off, a0 | SIGNOFF PASS | SIGNOFF OPEN on run 25's layout: 24 checks pass, and size, rtl, electrical and the four checks of the constraint audit are open under `signoff/pending`; the audit alone passes sdc, constrained and exceptions and fails clocks on the port registers above (excerpts in runs/signoff/spb_top-a0.txt) | runs 33 and 31 |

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
| `make -k checks` | the project's own checks: scan shift through every chain, four-state reset, Vt share, routed floorplan, clock report, IR share, flat timing, equivalence of the routed top with its RTL, and a buffer at every port of the top through the partitions |
| `make model` | the Murphi models of the queue manager (needs the Debian package rumur; not in CI) |
| `make signoff` | every level from synthesis to GDS, the whole sign-off of each level, the top's constraint audit again alone with five times the time-outs, and the project's own checks |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff/REV |

`build/` holds every result and is never committed. `make signoff` was run once as one command, from a
clean clone of commit 6b40de9 (run 33, started 00:26 UTC on 2026-12-21, times in build/signoff/times-a0.txt)::

    layout spb_slice           1 min     synthesis to GDS and timing views
    layout spb_top            22 min     synthesis to GDS, eight router threads
    sign-off spb_slice        68 min     five jobs, SIGNOFF PASS
    sign-off spb_top         213 min     six jobs, SIGNOFF OPEN
    constraint audit spb_top  69 min     two jobs, stopped (see below)
    project checks            14 min     all pass but the partition's routed utilization

The whole command took 4 hours 10 minutes and exited with an error, from the routed utilization check and
the stopped audit. The top's whole run went side by side with the partition's, and then the audit, with
tripled time-outs, beside other runs of the same pass. The audit traced about 5 ports a minute there and
was stopped after 69 minutes, since at that rate it could not have ended within its time-out; run 31 ran the same audit to
its end in 3 hours 21 minutes. From commit 7773bd5 the audit has five times the time-outs and starts
beside the two whole runs, so a whole `make signoff` takes about five hours. Both layouts came out byte for byte equal to
those of runs 22 and 25. The top's run needs more than this machine's 47 GB for about ten minutes, when the
RTL check's read meets the mutant check's model: runs 26 and 33 went through on a 40 GB swap file added by
hand (`fallocate -l 40G`, `mkswap`, `swapon`), which nothing in the build sets up. From commit 7300a48 the
top's layout takes about half an hour more for the ECO's limit repair (run 34).

## Documents

- `doc/specification.rst`: structure, budgets and their derivations, floorplan and clocking, RTL freeze
- `doc/interface.rst`: ports, registers, configuration packets, resets and collisions
- `doc/integration.rst`: outline, pins, clocks, scan, power and hand-off views
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff/` holds short
  excerpts of the sign-off reports

## Status

The partition is signed off in a0 (run 33, SIGNOFF PASS). The top is not. Its whole run in `make signoff`
(run 33, on run 25's layout) ended SIGNOFF OPEN: 24 checks passed, timing, DRC, LVS, IR, power, mutants,
gatesim, coverage and the planted faults among them, and size, rtl, electrical, clocks, sdc, constrained
and exceptions stood under their rows in `signoff/pending`. Every open item stands there with its figure
and cause, or below:

- The spine synthesizes to 94,637 logic cells against the specification's ceiling of 54,000. Admission and
  the queue manager each take about 45,000 (see the specification, Size). Meeting the ceiling needs the
  storage in macros or a smaller judgement, which is an architecture change.
- Constraint audit. In a whole run, clocks, sdc, constrained and exceptions share one audit that traces each
  of the top's 1,559 ports twice on one thread, and its 60-minute time-out stops it. A longer time-out for
  the whole run would let the RTL check's read run the machine out of memory, so those four rows name it a
  fault of the command, and the four checks run again alone with five times the time-outs
  (`signoff/spb_top_audit.toml`, part of `make signoff`). Run alone to its end on run 25's layout (run 31,
  3 h 21 min), the audit passed sdc, constrained and exceptions, and failed clocks: at SS, 32 of 3,684
  registers on port paths are clocked more than 50 ps from the mean arrival, worst 64.5 ps. They are the
  uplink lanes' `stored` and `out_valid` registers, which the clock tree stage delays by two buffers for
  up_tready's budget. One buffer, with up_tready timed again, is the fix to try; it needs a new layout.
- Electrical. On run 25's layout 54 pins are over the 0.32 ns slew limit at SS (worst 0.458 ns) and one pin
  is 0.07 fF over its load limit (runs 26 and 33). Run 34's layout repairs those nets in the ECO, with the
  new cells kept clear of the rows under the partitions' pins, and the sign-off electrical check finds no
  pin over a limit there (run 35). That layout has had the layout and timing checks of the sign-off, not
  the whole run: power, IR, gatesim and the constraint audit have not been run on it.
- Port buffers. The electrical check reads each partition as its timing model, and so counts the 804 MAC
  port bits, which meet only partition pins, as ports with no buffer. Inside the partition each meets the
  partition's own port buffer. The row names it a fault of the command; `make port-buffers` reads both
  levels' routed netlists and finds a buffer first on every one of the top's 1,559 port bits.
- The RTL check can't run at the top. With the default time-out it stops the read after 15 minutes; with
  the time-outs tripled the read writes an 8.4 GB gate list whose loading ran the machine out of memory
  (run 25). The row names it a fault of the command. The equivalence flow stands in and proves the routed
  netlist of the top equal to its RTL (`make equiv-routed-top`, on both layouts), and the sign-off equiv
  check proves it equal to the synthesized netlist.
- The routed partition uses 54.3% of its area outside the macros against 50% (`make floorplan-routed`
  fails). The specification gives the outline that brings it to 50% and the b0 and block outlines that
  follow; this pass was laid out in the earlier outline. The block's aspect is 6.2:1 against about 7:1.
- Revision b0 has only been placed, on an earlier netlist.
- `make signoff` (run 33) ran every step as one command, but its audit step was stopped (see Building),
  and the project's checks in it are those of commit 6b40de9, before `make port-buffers`. A whole
  `make signoff` of the current commit takes about five hours and has not been run.
- Mutant survivors. In the top's run 33: two free-pool rows (rtl/spb_free_pool.sv:137 and 245, which need a
  second fill of the buffer). In the partition's run 33: six, which showed no effect at the top's ports
  (runs/007); a testbench of the partition alone, not written, could reach the send scheduler's three.
- The edge probe of `cfg_cross` looks inside the design, so it runs in `make ci` but not in the sign-off
  bench.
