Top with limit repair, and its whole sign-off
=============================================

Run 25 laid the top out again with the slew and load repair at global route switched on (run 24a's
setting), and runs 26 to 29 ran the sign-off of both levels of a0 on it. The partition's layout is that of
run 22. Layout figures are the flow's own; sign-off figures are the command's.

Layout (run 25)
---------------

Routing, the two ECO rounds and the final database took 13 minutes on eight router threads, from the
clock tree of run 23. The DEF and the netlist equal run 24a's byte for byte::

    global route at SS           setup -250.6 ps, repaired -74.6 ps
    routed at SS                 setup  +10.8 ps    hold +26.9 ps
    routed at FF                 setup +191.6 ps    hold +15.8 ps
    router violations            0

A whole sign-off run was started on it at 17:59 UTC with every time-out tripled, because the RTL check's
read of the top had overrun its 15 minutes in run 23. With the longer time-out the read ended after 20
minutes, and wrote the RTL as an 8.4 GB gate list. Loading that list took the sign-off process to 46.5 GB of
resident memory on a machine with 47 GB. A 40 GB swap file was added by hand to keep it from being killed,
and the run was stopped at 18:37 UTC, since the load was still growing about 1 GB a minute.

Whole sign-off of the top (run 26)
----------------------------------

The run was begun again at 18:37 UTC with the default time-outs and six jobs, and ended at 21:44 UTC
(3 h 7 min) with SIGNOFF FAIL: 22 checks passed, size, rtl and electrical were open under their pending
rows, and clocks, sdc, constrained and exceptions failed. Excerpt in runs/signoff/spb_top-a0.txt::

    func   SS  setup +11.4 ps   hold +28.1 ps
    func   TT  setup +127.9     hold +22.2
    func   FF  setup +183.1     hold +13.4
    shift  SS  setup +6077.6    hold +28.1
    shift  TT  setup +6484.1    hold +17.2
    shift  FF  setup +6696.3    hold +12.7

* The RTL check's read was stopped after 15 minutes, as in run 23. The row lists the check as a fault
  of the command. In its place, the equivalence flow proves the routed netlist of the top equal to its RTL
  (`make equiv-routed-top`, 1.5 minutes, 3.2 GB, with scan_en held at 0). The same flow, given a copy of
  that netlist with one AND2 cell made an OR2, ended with no answer (exit 2) after 32 minutes, which the
  target takes as a failure.
* clocks, sdc, constrained and exceptions share one constraint audit of the functional mode at SS. It was
  still listing paths port by port when its 60-minute time-out stopped it. The four checks were run again
  alone with the time-outs tripled (run 27, below).
* Electrical: 54 pins over the slew limit at SS, 18 at TT and 15 at FF (worst remap37561/B, 0.458 ns
  against 0.32 ns), and one pin 0.07 fF over its load limit, against 226 and one on run 23's layout.
* Mutants: 90% of 30 and 95% of 20 in control logic caught. The four survivors are two free-pool rows
  (spare_valid[2] stuck at 1, release_bank_hot[0] stuck at 0) and two SRAM address bits inverted at every
  access. The command's analysis of survivors ran out of time, so these two were not set aside.
* Coverage 99.6% of lines and 98.3% of branches; power 199.9 mW at TT with each partition at its own
  run's 20.0 mW; IR drop 1.27% (8.9 mV); DRC passed on the 304 windows that the check draws (no violation,
  213,778 markers in rules that stock blocks break too). A second run of DRC alone at eight jobs, begun at
  20:11 UTC, passed in 69 minutes.

Memory peaked when the RTL check's read (17.6 GB) met the mutant check's model (15.5 GB): the swap file
held up to 18 GB for about ten minutes, and the run went on.

Constraint audit alone (run 27)
-------------------------------

signoff run signoff/spb_top_audit.toml --only clocks,sdc,constrained,exceptions -j 4, begun at 21:12 UTC
on the same layout; the configuration only adds tripled time-outs. The audit traces the paths of each of
the top's 1,559 ports one at a time, once before the exceptions are applied and once after, on one thread.
Its first pass ran from 21:41 to 22:42 UTC. The second had done 204 ports by 22:57 UTC and 727 by 23:34 UTC, and
was still running when this pass was landed, so the run ends unfinished with that stop.

An early run of the top's configuration on the routed DEF (run 29: lock, taps, sdc, constrained and
exceptions with ideal clocks and no parasitics, four jobs) passed in 10 minutes, with 97,858 timed
endpoints, 17 exceptions and 410 excepted endpoints::

    PASS  exceptions   3 of 3 items passed, 598 s
    PASS  constrained  19 of 19 items passed, 599 s
    PASS  sdc          21 of 21 items passed, 601 s

Partition with the new runs (run 28)
------------------------------------

The testbench gained a run that asserts the core reset while XOFF is high on every port (`xoff_reset`,
the partition's bench; run `xoff` ends with the same check at the top), and the `candidates` run no longer
fills port 5 and its class, whose own thresholds had dropped the head that the run judges. The partition's
whole sign-off ran again on those runs and run 22's layout (six jobs, --record, begun at 21:31 UTC) and
passed in 50 minutes: SIGNOFF PASS, 27 checks, with run 22's figures (setup +14.6 ps at SS, hold +9.9 ps,
20.0 mW) and 28 of 30 mutants caught (93.3%) and 16 of 20 in control logic (80%). Excerpt in
runs/signoff/spb_slice-a0.txt.

Of the partition's seven mutant survivors of run 22, the XOFF reset (rtl/spb_slice.sv:143) is now caught by
`xoff_reset`. The other six were traced by reading the spine's RTL, and none showed an effect at the top's
ports. This is reasoning, not a proof:

* the reset term of u_stage0.hd_bad (rtl/spb_staging.sv:375) needs a one-cycle reset at the partition's
  pin, and the spine holds the partition in reset for at least two cycles;
* len_bad stuck at 0 in u_stage0.len_good (rtl/spb_staging.sv:338) needs the frame at beat 15 before the
  answer, which always comes when at most beat 10 is stored;
* u_sched.locked stuck at 1 and u_sched.frame_sync stuck at 0 (rtl/spb_send_sched.sv:40 and 45) change
  nothing while the spine's and the partition's phase counters leave reset on the same edge;
* bank_ce[1] stuck at 1 (rtl/spb_slice.sv:279) adds idle reads that no output uses;
* u_sched.chosen inverted in cd_first (rtl/spb_send_sched.sv:88) is never needed, because the spine's
  port chains give each frame's first cell index 0.

A testbench of the partition alone could reach the scheduler's three; it has not been written. Eight
mutants that failed in `phase` before now stall `xoff_reset` and count as caught by its time-out.

Planted faults now show the two directed checks that had never failed doing so: a torn configuration write
(`cfg_cross` reads CLASS_MAP(5) as 00000977 against 00fac688 or 00053977) and prefix sums that reach only
three ports back (port 5's head in `candidates` is admitted). The faults check, run alone on the top's
configuration at three jobs, passed both in 31 minutes; the whole run 26 predates the entries. The top's
design and bench checks alone on the new testbench (run 30, six jobs) passed, 16 of 16 runs, in 12
minutes.

Project checks
--------------

`make -k checks` on the layouts of runs 22 and 25, with the parasitics of runs 22 and 26 (excerpts in
runs/checks-a0.txt). All pass but the routed floorplan check, which fails on the partition's utilization
(54.3% against 50% +- 3), as before:

* scan shift through all 4 chains of the partition and all 41 of the top;
* four-state reset, 0 unknown control samples;
* SLVT share 1.2% in the routed partition and 15.5% in the routed top;
* clock report at three corners: the top's clk_core registers spread from 350.5 to 724.2 ps of insertion
  at SS, the partition's from 230.5 to 274.0 ps;
* IR share 1.475% on VDD and 1.554% on VSS, partition and top together, against 3%;
* flat timing with every partition's netlist and parasitics: setup +13.6 ps at SS, hold +23.5 ps at SS and
  +11.5 ps at FF, in both modes;
* equivalence of the routed top with its RTL.

Open
----

* The top's slew misses lie mostly at repair buffers (29 of the 54 at SS are rebuffer, max_length or
  load_slew inputs) and lane registers, on long nets between the uplink lanes and in the admission unit,
  whose routes run round the crowded rows under the partitions. Buffers placed on the routes would
  mend them, and need a new layout and a new whole run.
* The four audit checks stand in pending rows, so that a whole run at the default time-outs can end open
  rather than failed; they are settled by the audit run alone.
* A whole run of the top needs more than the machine's memory for about ten minutes at six jobs.
* `make signoff` has not been run as one command from a clean checkout.
