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
below (SIGNOFF PASS, runs 87 and 88); b0's partition has since been laid out again with more hold margin on
its MAC inputs (run 126), and sign-off's layout and timing checks pass on it (partial run 139), but it has
not had a whole sign-off run again. The top is **not signed off**. The admission counters were mended after
the top's earlier layouts (commit 59d9a15, so that a reserve admission leaves the shared pool alone and a
dropped candidate is credited in the next cycle), and the RESERVE write check then reads the same pool.
About 2,050 nets must then cross the spine's busiest line, so each partition keeps two bands of M6 free for
the top's east-west wires. The uplink's user lane drives up_tuser and up_tlast from registers (commit
212abff), and the top is placed at a density of 0.60. The top's ECO rounds move the clocks of registers on
the paths that miss setup (useful skew, flow/spb_top_skew.tcl). `make final-top` builds run 130 in a0
(rebuilt byte for byte as run 140) and run 143 in b0. Both route with no router violation, but both **miss
setup at SS**: a0 by 28.4 ps in the flow and 23.4 ps in sign-off's timing (35 ends), b0 by 70.2 ps in the
flow and 63.4 ps in sign-off's timing (240 ends). a0 meets hold. b0 **misses hold** in sign-off's timing by
0.8 ps at two scan inputs, and the core reset's removal in scan shift by 19.9 ps at FF, since its
synchronizer now sits beside its pin and the ECO's delay chain is as short as a0's. The failing setup ends
are the admission's rooms, class credits and decisions' drop flags, whose registers form loops that skew
cannot take further, the write address into partition 0, and in b0 the dequeue's candidate registers
(runs/017_useful_skew_and_ci.rst). The layouts of runs 46 (a0) and 47 (b0), which commit c5cb2f6 built and
which met setup and hold in sign-off's timing, are of the RTL before the mend. Revision b0 of both levels
keeps a0's pins (`make pin-compare`, run 143).

![Routed top, a0](doc/images/spb_top_a0_routed.png)

![Routed partition, a0](doc/images/spb_slice_a0_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`, run 45 on in
runs/010_routability_closure.rst to runs/017_useful_skew_and_ci.rst). The partition's RTL is unchanged
since commit cd166a2; its a0 layout is that of run 87, and its b0 layout that of run 126. The top's figures
of runs 130 to 144 are of the present RTL and of the layouts that `make final-top` builds (run 130 in a0,
run 143 in b0). Figures marked "before the mend" (runs 46 to 48) are of the
RTL of commit cd166a2 and the layouts of commit c5cb2f6 (see the specification's RTL freeze). Figures that
rest on the SRAM macros' typical-only views are estimates.
"Sign-off, partial" marks a `signoff run --only` on the named layout, which is no sign-off.

| Target | Specification | Measured, a0 | Measured, b0 | Run |
|---|---|---|---|---|
| clk_core setup at SS (0.63 V, 100 C) | 1.0 ns, 30 ps uncertainty, 5% OCV | partition +13.7 ps (sign-off, run 87); present top -23.4 ps, 35 ends (sign-off timing, partial, run 131) and -28.4 ps (flow, run 130); top before the mend +3.6 ps (sign-off timing, partial, run 48) | partition +4.5 ps (sign-off timing, partial, run 139); present top -63.4 ps, 240 ends (sign-off timing, partial, run 144) and -70.2 ps (flow, run 143); top before the mend +0.5 ps | 48, 87, 130, 131, 139, 143, 144 |
| Hold at FF, 8 ps uncertainty | no violation | partition +5.5 ps (sign-off, run 87); present top +6.9 ps (sign-off timing, partial, run 131; +6.1 ps at SS) and +11.1 ps (flow, run 130) | partition +11.9 ps (sign-off timing, partial, run 139); present top -0.7 ps at a scan input, and the core reset's removal in scan shift -19.9 ps (sign-off timing, partial, run 144), against +1.7 ps in the flow (run 143) | 87, 130, 131, 139, 143, 144 |
| Slew and load | Liberty's limits, 0.32 ns slew | partition met (sign-off); present top: no pin over a limit (sign-off, partial, run 131) | partition met (sign-off, partial, run 139); present top: no pin over a limit (sign-off, partial, run 144) | 87, 131, 139, 144 |
| Throughput, whole-cell frames on every port | at least 99.9% of the cycles with up_tready high and a frame queued | 100.0% (`workload`); 100.0% after a stall has filled the buffer (`refill`); every cycle with up_tready high and a frame queued moves a beat (`stall_sweep`, and `ready_random` at 10 to 90%) | the same netlist | testbench runs, 24 of 24 on the present RTL |
| Partition cells | at most 1.5 x 12,000 | 10,810 | a0's netlist | 48 |
| Top (spine) cells | at most 1.5 x 100,000 | 104,064 cells from synthesis of the present RTL; 97,240 logic cells before the mend (sign-off size check) | a0's netlist | 48, 114 |
| Partition utilization outside the macros | 50% a0, 56% b0 | 49.6% (routed) | 55.6% (routed) | 47, 48 |
| Partition outline | at most 12,700 um2 | 122.688 x 102.330 um, 12,555 um2 | 122.688 x 96.660 um, 11,859 um2 | 47, 48 |
| Block outline | about 7:1, at most 152,000 um2 | 1025.136 x 147.690 um, 6.94:1, 151,402 um2 | 1025.136 x 142.020 um, 7.22:1, 145,590 um2 | 46, 47 |
| Channels between partitions | at most 10 um | 4.992 um | 4.992 um | 46, 47 |
| b0 pins against a0 | E, W, S unmoved; N moved by the strip, in order | | both levels pass (`make pin-compare`) | 47 |
| Register clocks at ports | within 50 ps of the mean arrival | within 19.1 ps at SS, 26.5 ps at FF, of 3,586 port registers (sign-off's constraint audit alone, partial run 132 on run 130) | not run on the present layout | 132 |
| A buffer at every port | sign-off's electrical check | partition met; top: every one of the 1,559 port bits meets a buffer first (`make port-buffers`) | the same (`make port-buffers REV=b0`) | 130, 143 |
| SLVT share of cells | at most 25% | partition 5.8%, top 22.9% of 139,562 cells (routed netlists) | partition 2.6% of 15,072 cells, top 21.1% of 140,997 cells | 130, 126, 143 |
| Static IR drop | 1% partition and 2% top, 3% in all | partition 0.29% (sign-off); top 0.70% on VDD, 0.78% on VSS (sign-off, partial, run 145 on run 130); both levels together 1.57% before the mend (run 48) | partition 0.24% (sign-off, partial, run 139); top 1.49% on VDD, 1.25% on VSS before the mend (sign-off, partial) | 48, 139, 145 |
| Power at TT, workload | none given | 19.8 mW a partition (sign-off estimate); top 201 mW for the block with its partitions before the mend (sign-off, partial); the power check passed on run 130 (run 145: 46.5 mW for the top's own cells) | partition 20.2 mW (sign-off estimate, partial, run 139); block 200 mW before the mend (sign-off, partial) | 48, 139, 145 |
| Equivalence, routed top with its RTL | proof | EQUIVALENT (`make equiv-routed-top`) | EQUIVALENT | 130, 143 |
| Scan shift through every chain | every chain | both levels pass | both levels pass | 130, 143 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the M6 bands, 28 checks, a whole run with `--record` (runs/signoff/spb_slice-a0.txt) | SIGNOFF PASS on run 73's layout with the bands, 29 checks, `--record` (runs/signoff/spb_slice-b0.txt); the present layout (run 126) passes 12 layout and timing checks (partial run 139) and has had no whole run | 87, 88, 139 |
| Top sign-off | SIGNOFF PASS | not signed off: setup at SS fails (partial run 131); no whole run on a layout of the mended RTL | not signed off: setup at SS, hold and removal in scan shift fail (partial run 144) | 131, 144 |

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
    layout spb_top a0        about 25 min  eight router threads: synthesis 5 min, routing 8.5 min (run 109), the three ECO rounds 8 min (run 140)
    layout spb_top b0        about 45 min  from a0's routed netlist, beside other runs (run 143: 44 min, of which routing 29 and the ECO rounds 10)
    sign-off spb_slice       not run again as a whole; SIGNOFF PASS in runs 87 and 88; b0's layout checks on run 126 in 13 min (run 139)
    sign-off spb_top         not run as in make signoff; layout and timing checks about 40 min (runs 131, 142), the constraint audit 2 h 38 min (run 132); see Status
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
of commit 212abff. a0's partition layout is unchanged since. b0's partition was laid out again with 60 ps
of hold margin on its MAC inputs (commit edd0b2f, run 126), since b0 has no row between a MAC port and its
partition pin where the top could delay it; sign-off's layout and timing checks pass on it (partial run
139, runs/signoff/spb_slice-b0-partial-run139.txt: setup +4.5 ps at SS, hold +11.9 ps at FF, drc, lvs,
IR drop 0.24%), but its bench, mutant, gate simulation and record checks have not been run on it, so it is
not signed off again. Nothing else is signed off. What each open item needs, with its figure, is here and in
`signoff/pending`:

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

- Top of a0 (run 130, `make final-top` at the present commit, rebuilt byte for byte as run 140): synthesis
  gives 104,064 cells, placement at density 0.60, and three ECO rounds on the routed layout. The first
  repairs the nets over a slew or load limit (with slew judged against 310 ps, since sign-off reads some
  pins a few percent slower than the flow), puts the delay chains on both reset synchronizers' paths for
  scan shift, and a port buffer in front of any load left on an input's own net; the later ones repair
  what the one before left over a limit once routed. Every round moves the clocks of registers at the ends
  of the paths that miss setup (flow/spb_top_skew.tcl): later by a chain of buffers of their own, or
  earlier by a level of the tree, each only as far as keeps the worst path in and out of it above what it
  had, with 15 ps of hold kept at its D pins and hold buffers at the scan inputs it meets; port registers
  keep their clocks. The three rounds took setup at SS from -54.0 ps after routing to -43.3, -28.4 and
  -28.4 ps (TNS -5.85 to -0.50 ns), with hold +10.8 ps at SS and +11.1 ps at FF and no router violation;
  the clock report gives an insertion of 286.9 to 757.5 ps at SS. The routed netlist is EQUIVALENT to the RTL
  (`make equiv-routed-top`), and port buffers, Vt share (SLVT 22.9% of 139,562 cells), the routed
  floorplan, scan shift at both levels, the four-state reset check and the clock report pass. Sign-off's
  checks on it (partial run 131, runs/signoff/spb_top-a0-partial-run131.txt): setup fails at SS by 23.4 ps
  (35 of 48,923 ends, -0.344 ns in all), worst u_adm.judge_share_total[2] to u_adm.room_class[7][0], then
  the class credits and drop flags and u_qm.write_addr_q[1] into partition 0 (-18.5 ps). Every other slack
  item passes: output budgets (+81.7 ps at SS), hold at every corner (+6.1 ps at SS at a scan input, +6.9
  ps at FF at scan_in[31] into partition 7), and the core reset's removal in scan shift (+5.5 ps at FF).
  Placement, routing, parasitics and corners pass; electrical fails only on its port buffer item, with no
  pin over a slew or load limit. Grid, macros, lvs, power and ir pass on it (partial run 145,
  runs/signoff/spb_top-a0-phys-run145.txt; IR drop 0.70% on VDD and 0.78% on VSS); drc was not run on it.
- What is left of the top's setup: the rooms, class credits and drop flags form loops of registers (a
  decision's drop flags feed the class credits, which feed the next decision), and skew can only share a
  loop's slack among its registers. Setup repair in a fourth ECO round (run 136) read -15.4 ps in the flow
  but -39.6 ps in sign-off's timing, with three pins over the slew limit in scan shift on its new buffers
  (partial run 137), so it is not in the flow. On the admission's failing paths the logic between the
  registers alone took 510 to 790 ps of the 1,000 ps period (runs/015). RTL trials that shortened it added
  cells to the spine and lost 130 to 290 ps at placement (runs/016); none is committed.
- Top of b0 (run 143, `make final-top REV=b0` after run 140): placed again from a0's routed netlist without
  its buffers, with the core reset synchronizer held beside its pin (commit 1ff19ea), and given the same
  three ECO rounds. Its partition's MAC inputs now need no hold buffer at the top. It routes with no router
  violation at -116.6 ps, and the rounds take it to -98.6, -84.1 and -70.2 ps of setup at SS in the flow
  (TNS -7.66 ns), with hold +6.3 ps at SS and +1.7 ps at FF. Its routed netlist is EQUIVALENT to the RTL;
  port buffers, Vt share (SLVT 21.1% of 140,997 cells), the routed floorplan, scan shift at both levels and
  the four-state reset check pass, and `make pin-compare` passes at both levels. Sign-off's checks on it
  (partial run 144, runs/signoff/spb_top-b0-partial-run144.txt): setup fails at SS by 63.4 ps (240 of 48,923
  ends, -4.62 ns), worst u_adm.room_class[6][0] to u_adm.drop_charged[15]; hold fails by 0.8 ps at SS and
  TT and 0.7 ps at FF, each at one scan input of the prefix sums' registers (u_adm.u_prefix.ahead_class[88]
  and [84]); and the core reset's
  removal in scan shift fails by 13.9 ps at TT and 19.9 ps at FF. The recovery check that run 141 failed
  passes. Placement, parasitics and corners pass; electrical fails only on its port buffer item, with no
  pin over a slew or load limit; routing passes.
  Run 141, the same without the synchronizer's region, ended at -79.3 ps in the flow, and sign-off's
  timing on it (partial run 142, runs/signoff/spb_top-b0-partial-run142.txt) read -69.5 ps of setup (147
  ends) and a recovery miss of 49.1 ps at the synchronizer, which b0's placement had put 400 um from its
  pin.
- Testbench compile: continuous integration failed on commit deb921f when sign-off's coverage compile
  outlasted its 60-minute time-out. The bench's loops now stay loops in the simulator's C++ (commit
  13d097c), and the first steps of `make ci`'s bench-check pass on it in 849 s for the top (run 128,
  runs/signoff/spb_top-a0-rtl-run128.txt: bench 16 of 16, coverage 99.6% of lines and 98.35% of
  branches, 100% of all mutants and of the control mutants) and 582 s for the partition (run 129,
  runs/signoff/spb_slice-a0-rtl-run129.txt). The testbench's own 24 runs pass (`tb/run_bench.sh`), each
  with the same log as before, and `make lane-proof` proves the user lane with registered heads equal to
  the direct lane.
- No whole sign-off run of the top has ended on any layout of the mended RTL. The last whole run with five
  times the time-outs (run 48, on run 46's layout) was stopped before extraction, since its constraint
  audit alone takes over three hours; its RTL read held the sign-off process over 40 GB.
- Constraint audit (clocks, sdc, constrained, exceptions): a fault of the command in the whole run (rows in
  `signoff/pending`). Its stand-in, the same four checks alone with five times the time-outs
  (`signoff/spb_top_audit.toml`), was run again on run 130's layout (run 132, runs/signoff/spb_top-a0-audit-run132.txt) and passed all four
  in 2 h 38 min beside other runs: clocks 16 of 16 (the 3,586 port registers' clocks within 19.1 ps of the
  mean arrival at SS, against 50 ps), sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3. It has not
  been run on b0's present layout. The whole run's time-out still stops the audit, so the rows stay.
- RTL check at the top: a fault of the command (row in `signoff/pending`); `make equiv-routed-top` stands in
  and proves the routed netlists of runs 130 and 143 equal to the RTL. Tried again alone with five times
  the time-outs (run 134), the check was stopped after 33 minutes, still reading the RTL at 37.5 GB
  resident, when the machine had run into swap beside the layout and sign-off runs.
- Port buffers: sign-off's electrical check counts the MAC port bits, which meet only partition pins, as
  unbuffered (row marked as a fault of the command). `make port-buffers` stands in and passes on runs 130
  and 143.
- Hand-off: `make handoff` has not been run on the present layouts; it collected every view of both levels
  of runs 46 and 47.
- Release 1.0 (doc/release.rst) is not made: it needs both levels of both revisions signed off and one clean
  `make signoff` of the release commit for each revision.
- `make signoff` has not been run as one command on these layouts.
- runs/signoff.csv still holds the top's figures from run 33's layout (the record check compares a run's
  figures with it); the next whole run of the top on run 46's or 47's layout must be run with `--record`.
- Weakness of the ECO's skew step: it takes each stage at a fixed delay (about 27 ps at SS for a BUFx2 on
  one clock pin), and it judges hold at the scan inputs it mends on the new buffers' pins alone, before
  their wires are routed. Both of b0's hold misses of run 144 are at scan inputs of registers that it
  delayed and then mended (u_adm.u_prefix.ahead_class[88] and [84]); the flow, on extracted wires after
  the round, read hold +1.7 ps at FF.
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
