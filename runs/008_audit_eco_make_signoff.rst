Constraint audit, limit repair in the ECO, and make signoff
=========================================================

Runs 31 to 35. Run 31 finished the top's constraint audit on run 25's layout. Runs 32 and 34 tried the
repair of the nets over a slew or load limit in the top's ECO on the routed layout; run 34 routed clean
and is the layout of the flow from commit 7300a48 on. Run 33 is `make signoff` run once as one command
from a clean clone of commit 6b40de9, which builds run 25's layout. Run 35 ran the layout and timing
checks of the sign-off on run 34's layout. Layout figures are the flow's own; sign-off figures are the
command's. All times are UTC on 2026-12-21, on the machine's 15 cores, with the runs side by side.

Constraint audit alone (run 31)
-------------------------------

`signoff run signoff/spb_top_audit.toml -D rev=a0 --only clocks,sdc,constrained,exceptions -j 4` on run
25's layout, with tripled time-outs, from 00:24 to 03:45 (3 h 21 min). The timing runs took 30 minutes,
and the audit of the functional mode at SS began at 00:54. Beside the other runs of this record it traced
about 12 ports a minute, against about 25 alone (run 27), and ended 171 minutes after it began, within
its time-out of three times 60 minutes. Verdict for these four checks::

    sdc          PASS  21 of 21
    constrained  PASS  19 of 19
    exceptions   PASS   3 of 3   (17 exceptions over 410 endpoints)
    clocks       FAIL  15 of 16
      port_skew/func/SS/clk_core  64.5 ps (at most 50), u_qm.g_lane[2].u_lane.stored[1] at 697.3 ps,
                                  mean 632.9 ps; 32 of 3684 port registers over
      port_skew/func/TT/clk_core  48.7 ps, 0 over       port_skew/func/FF/clk_core  39.6 ps, 0 over
      clock pin slew at TT        35.6 ps (at most 60)

The 32 registers are the uplink lanes' `stored` and `out_valid` registers, whose clock the clock tree stage
delays by two buffers so that up_tready's budget, counted from the mean arrival, holds. The miss was not
known before this run, because every earlier audit of the top had been stopped. It now stands in
`signoff/pending` under the audit configuration's name. The worst setup path at SS runs from up_tready
into these registers with 11.4 ps to spare (run 33), so clocking them the 15 ps earlier that the limit
asks needs that path shortened as well; one delay buffer instead of two, with up_tready's logic
restructured or placed closer, is the fix to try. The rows of the whole run for these four checks are marked as a fault of
the command: its one time-out can't let the audit end without also letting the RTL check's read run the
machine out of memory (run 25).

The pending rows keyed `spb_top:` did not apply to this run, because a row's name is the configuration
file's (`spb_top_audit`). A `--only size` run of each configuration showed it: `spb_top:size` covered the
miss in spb_top.toml's run and not in spb_top_audit.toml's; `spb_top_audit:size` covered it there.

ECO limit repair on run 25's layout (run 32)
--------------------------------------------

Run 25's setting with `eco_repair_limits 1`, from the routing stage on (the routed DEF was the same as
run 25's byte for byte). The finding step listed 130 pins over a slew or load limit on 126 nets at SS and
FF, on its own extraction. The ECO repaired them with 358 new or resized cells and took the wires of 86
nets off. In the detailed route the violations swung between 6 and 85 over 61 iterations, all but three of
them at x = 350 to 360 um, y = 35 to 45 um: the top rows of the spine under partition 3's west pins,
below the vertical wires over partitions 2 and 3. The run was stopped at about 01:13 UTC, since it did not
converge and the machine was short of memory.

ECO limit repair with a clear band (run 34)
-------------------------------------------

The same repair, with the ECO's new and resized cells kept 10 um clear of each partition's south edge
while they are legalized (a placement blockage that the ECO removes again). It ran in a second worktree
with the scripts that commit 7300a48 then committed; that commit's settings file differs from the one
that ran only in its comments. From the routing stage on,
on eight router threads, beside the sign-off runs::

    routing                      934 s   (the same routed DEF as run 25)
    ECO 1   126 nets repaired, 358 new or resized cells, 86 nets unrouted
            detailed route       0 violations after its last iterations, 1,659 s
    ECO 2   5 nets repaired, 13 new or resized cells, 0 violations, 225 s
    eco at SS                    setup +12.4 ps    hold +26.6 ps
    eco at FF                    setup +192.5 ps   hold +15.8 ps
    pins over a limit (flow)     1, u_lanes.lane_from2_to5[6]/D 322.2 ps against 320

The routed picture in doc/images/spb_top_a0_routed.png is this run's, from the flow's picture stage.
Project checks on this layout: `make equiv-routed-top` proves the routed top equal to its RTL (1 min 46 s);
scan shift passes through all 41 chains; SLVT 15.4% of the routed top's 120,700 cells; the clock report
passes at SS, TT and FF; `make port-buffers` passes; flat timing with every partition's netlist and
parasitics (the partition's from run 33) passes in both modes::

    func   SS  setup +11.2 ps     hold +23.2 ps
    func   FF  setup +187.4       hold +12.1
    shift  SS  setup +6054.9      hold +23.2
    shift  FF  setup +6678.8      hold +12.1

make signoff from a clean clone (run 33)
----------------------------------------

`make signoff REV=a0` in a fresh clone of commit 6b40de9 under /var/cache, with an empty build folder,
started at 00:26 UTC. Times from build/signoff/times-a0.txt::

    layout spb_slice           1 min    exit 0
    layout spb_top            22 min    exit 0
    sign-off spb_slice        68 min    exit 0   00:50 to 01:58, five jobs
    sign-off spb_top         213 min    exit 0   00:50 to 04:23, six jobs
    constraint audit spb_top  69 min    exit 143, stopped by hand at 03:07
    project checks           14 min    exit 2   04:23 to 04:37

`make signoff` itself ended at 04:37 UTC (4 h 10 min) with exit 2. Of the project's checks only the routed
utilization of the partition failed (54.3% against 50%, known); scan shift, four-state reset, SLVT share,
clock report, IR share, flat timing and the routed top's equivalence passed with the lines of
runs/checks-a0.txt.

Both layouts came out byte for byte equal to run 22's and run 25's DEF. The audit step, which this commit
started after the partition's run with tripled time-outs, had traced 133 of the 1,553 ports of its first
pass after 26 minutes of tracing, about 5 a minute beside the other runs. At that rate it would have needed
its time-out several times over, and run 31 was already near the end of the same audit, so it was stopped
to give the other runs its core. Commit 7773bd5 gives the audit five times the time-outs and starts it
beside the two whole runs.

* Partition: SIGNOFF PASS, 28 checks (excerpt in runs/signoff/spb_slice-a0.txt), with run 22's figures:
  setup +14.6 ps at SS, hold +9.9 ps at FF, 20.0 mW, IR 0.28%, coverage 100% of lines and branches,
  mutants 28 of 30 and 16 of 20 caught (survivors 10, 15, 90, 92, 93 and 109, as in run 28).
* Top: SIGNOFF OPEN, 24 checks pass (excerpt in runs/signoff/spb_top-a0.txt). Setup +11.4 ps at SS
  (up_tready to u_qm.g_lane[3].u_lane.stored[1]), hold +12.7 ps at FF in scan shift and +13.4 ps in the
  functional mode, power 199.9 mW, IR 1.27%, DRC 0 on 304 windows, LVS, gatesim 24 of 24. Coverage 99.6% of
  lines and 98.3% of branches. Mutants 29 of 30 and 19 of 20 caught: the survivors are the two free-pool
  rows (rtl/spb_free_pool.sv:137 and 245); the two SRAM address mutants of run 26 were set aside this time.
  The faults check caught both planted faults (cross_torn_write, prefix_short_reach). size, rtl and
  electrical were open under their rows, and clocks, sdc, constrained and exceptions under theirs after the
  audit's 60-minute time-out.

Memory ran short as in run 26: the swap file held 12 to 13 GB when looked at, while the top's two mutant
models (15.8 and 10.9 GB) ran beside the partition's run and run 32.

Layout and timing checks on run 34's layout (run 35)
-----------------------------------------------------

`signoff run signoff/spb_top.toml -D rev=a0 --only equiv,structure,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,electrical -j 6`
on run 34's layout, from a second worktree at commit e9de68c, 03:00 to 04:54 UTC (excerpt in
runs/signoff/spb_top-a0-eco.txt). Eleven checks passed: equiv, structure, placement, macros, grid,
routing, DRC (0 on 304 windows), LVS, corners, parasitics and slack::

    func   SS  setup +11.9 ps (up_tready to u_qm.g_lane[3].u_lane.stored[1])   hold +28.1 ps
    func   FF  hold +13.7 ps
    shift  FF  hold +12.7 ps
    cells      120,700 placed, 19,661 um2 of standard cells (19,639 on run 25's layout)

Electrical found no pin over a slew or load limit in any mode or corner: the worst slew is 0.304 ns at
SS (rebuffer7288/A) against 0.32, and the worst load 14.1 fF against 23.0. It failed only on its own
rows: the pending list of the run (commit e9de68c) still held the slew and load rows, under which
nothing failed, and the port buffer item stood under its row. Commit 41c6da3 removed the two rows.

Not run on this layout: power, IR, gatesim, crossings, the RTL-level checks and the constraint audit. So
the layout has not had a whole run, and the whole runs of the record stay on run 25's layout.
