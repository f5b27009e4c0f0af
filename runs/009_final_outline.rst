Final outline and the uplink lanes' ready register
==================================================

Runs 36 to 43 laid both levels of a0 out in the outline of the specification (partition 122.688 x
102.330 um at 50%, block 1025.136 x 147.690 um, 6.94:1) and took up_tready into each uplink lane through
one gate. Layout figures are the flow's own, sign-off figures the command's. All times are UTC on
2026-12-21, on the machine's 15 cores, with runs side by side.

Partition in the wide outline (runs 36 and 39)
----------------------------------------------

The outline is wide and low, with the same area, so that eight partitions over the 43.2 um spine make a
block of about 7:1. The macros stay in two rows of four from the south edge, and the north band shrinks
from 18.8 to 13.9 um, with a new column of 17.2 um east of the link macro. The whole partition flow takes
about 1.5 minutes at eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - MAC input hold margin
     - Routed utilization
     - Setup at SS
     - Hold at FF
     - MAC input hold in the FF view
   * - 36
     - 20 ps
     - 49.2%
     - +20.1 ps
     - +4.4 ps
     - 44.6 to 98.9 ps
   * - 39
     - 40 ps
     - 49.6%
     - +18.3 ps
     - +2.7 ps
     - 33.5 to 77.7 ps
   * - earlier outline (run 22)
     - 20 ps
     - 54.3%
     - +14.6 ps
     - +9.9 ps
     - 24.3 to 64.5 ps

Hold at the MAC inputs rose by about 20 ps in the timing view of run 36, because the north band's registers
sit further from the clock pin in the lower outline. The top then padded 128 MAC inputs with hold buffers at
the clock tree stage and 187 at routing (run 38). Such a buffer sits in the spine, 100 um south of its port,
so its net runs down M7 over the partition and back; three of them shared a track with their own buffered
net, and the router stalled at about 690 violations, 622 of them shorts on M7 (runs 38 and 40). Run 39 gives
the MAC inputs 40 ps of hold margin inside the partition, and from run 41 on the top holds every net that
joins a port to partition pins alone from its repairs, at every stage.

Uplink lanes
------------

Run 31's audit found 32 lane registers up to 64.5 ps from the mean clock arrival at SS, because the clock
tree stage delayed the lanes' count and valid registers by two buffers so that up_tready's path held. The
lane is rewritten so that up_tready passes one gate into a register of each lane (the last cycle's pop),
the pointer and count stand as they were before that pop, and the lane reads the head at both pointers, so
the pop only selects one. The delay buffers are gone. The lane is proved against the old one by induction
(``make lane-proof``: 524 points matched, with the count bound proved separately), and the proof fails on a
lane that pops without a valid beat.

A first form (run 37) kept up_tready in a plain register and applied the pop ahead of the read
multiplexer. Its routed top missed setup by 56.5 ps at SS on up_tdata, from that register and from the lane
stores through three hold buffers::

    Startpoint: u_qm.g_lane[2].u_lane.ready_q$_DFF_P_
    Endpoint: up_tdata[154] (output port clocked by clk_core)
                          -48.7   slack (VIOLATED)

The second form reads both heads from registers, so the pop selects late.
The second form is the layout of the flow from run 41 on.

MAC port nets held at every stage (runs 40 and 41)
--------------------------------------------------

Run 40 held the MAC port nets from the clock tree stage on, by the flag that the stage had set. Its routing
stage still put hold buffers on three port nets (port_tuser[22], [111] and [216]), and each left about 207
shorts on M7 over its partition, with the router at about 690 violations after 13 iterations. Run 41 sets the
flag again in every stage before its repairs (flow/spb_top_direct_nets.tcl), and routed with no violation::

    route at SS: setup WNS -49.3 ps, TNS -1510.4 ps; hold WNS 19.7 ps, TNS 0.0 ps
    route at FF: setup WNS 168.3 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps

Its ECO then stopped on u_slice1/port_tuser[27], 8.1 ps within hold at FF, whose net is held. From run 42 the
ECO buffers only inputs within 5 ps of hold, and clears the flag of such a net first. Run 41 had none.

Setup in the ECO (run 42)
-------------------------

Run 41 misses setup at SS in two places::

    Startpoint: u_adm.cand_class[46]$_DFF_P_
    Endpoint: u_adm.u_prefix.ahead_class[26]$_DFF_P_
       ... rebuffer4919/Y (BUFx4_ASAP7_75t_SL)   175.0 ps, 14 loads 70 to 95 um away
                          -49.3   slack (VIOLATED)
    Startpoint: u_qm.g_lane[2].u_lane.read_hot_q[1]$_SDFFE_PP0P_
    Endpoint: up_tdata[185] (output port clocked by clk_core)
                 738.9  clock network delay (propagated), against 629.2 at the reference
                          -41.0   slack (VIOLATED)

The candidates' class registers stand near x = 388 um, between their own next stage and the prefix logic
near x = 480 um, in the crowded centre of the spine (global routing asked up to 132% of the tracks near
x = 391 um). The lanes' clocks are balanced (every lane's registers lie within -25 and +31 ps of the mean
arrival at SS), but the output budget counts from the reference register with the early derate, and 5% of a
680 ps tree takes about 70 ps off the path. The read multiplexer, which now selects between two heads, has
one level more than before.

Run 42 adds setup repair on the extracted wires to the ECO (flow/settings/spb_top_eco.tcl), with pins and
gates kept as they are. The first round resized 139 cells and reached +5.1 ps on the finding step's wires,
but after legalization and routing it gained only 4.5 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS
     - Hold at FF
     - Router violations
   * - routed (run 41, same as run 42)
     - -49.3 ps
     - -1.51 ns
     - +8.1 ps
     - 0
   * - ECO round 1
     - -44.8 ps
     - -0.93 ns
     - +7.1 ps
     - 0 after one pass from new wires
   * - ECO round 2 (stopped)
     - not reached
     -
     -
     - 555 after 30 minutes

The second round repaired setup again with 2,568 new buffers and 4,970 changed cells in all, and the router
had not cleared them after 30 minutes, so it was stopped and the flow keeps one ECO round. Its finding step
had listed 7 pins over a slew or load limit on 5 nets, which the layout keeps. Run 42's layout went into
the whole sign-off (below). The next step for the lanes is to register both heads, so that the pop only
selects between two registers on the way to the pins; for admission, to keep the candidates' registers
with their logic.

Partition sign-off in the final outline (run 39)
------------------------------------------------

`signoff run signoff/spb_slice.toml -D rev=a0 -j 5` on run 39's layout, 08:56 to 10:53 beside the top's
layout and sign-off runs: SIGNOFF PASS, 29 checks (excerpt in runs/signoff/spb_slice-a0.txt). A first run
on the same layout from 07:26 passed 28 checks and failed only record, whose die and core areas were still
those of the earlier outline; `--only placement --record` renewed them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Earlier outline (run 33)
   * - Setup at SS
     - +20.5 ps
     - +14.6 ps
   * - Hold at FF
     - +2.9 ps
     - +9.9 ps
   * - Static drop
     - 0.29%
     - 0.28%
   * - Power at TT
     - 19.8 mW
     - 20.0 mW
   * - Mutants caught (all, control)
     - 90%, 80%
     - 93%, 80%

This run predates the partition's own testbench, so its survivors are those of run 33 but for the
send scheduler's phase counter. With that testbench added as an extra bench, a mutants run of the same
draw left only the three equivalent mutants (rtl/spb_staging.sv:338, rtl/spb_slice.sv:124 and :279; the
testbench record gives why each can't be seen at the ports).

Registered heads, judged at global route (run 43)
-------------------------------------------------

A trial in a second work tree registered both heads in each lane (1,296 more flops, 99,694 logic cells).
It was worse everywhere: -117.5 ps at placement (run 42: +26.0), -117.0 ps after the tree and -210.2 ps at
global route after repair (run 42: -121.8 ps). Its worst paths were in admission (answer_cells to
free_credit) and from the queue manager's write registers to u_slice0's pins, not in the lanes: the larger
netlist moved the placement of the crowded centre. The trial was stopped at routing and is not in the
flow. Timing at the centre of the spine moves by tens of picoseconds from one placement to the next, so
closing the top needs the admission and queue manager placed on purpose, not only the lanes changed.

Revision b0 (run 44)
--------------------

The partition of b0, laid out from run 39's netlist with its chains as stitched, routed clean at 55.4% of
its area outside the macros, +21.8 ps of setup at SS and +9.6 ps of hold at FF, and its frozen check
against a0 passes on ports, logic and pin order. The top of b0, from run 42's netlist with a0's buffers
taken out, placed at -141.6 ps and failed global routing: 14% of the die asked for more tracks than
detailed routing can fill, up to 150% near x = 180 um in the spine. Its placement runs in one timing-driven
pass, where a0's places twice around the scan stitching, and that is the first difference to look at.
`make pin-compare` therefore has no top of b0 to compare; it passes on the partition.

Testbench runs and mutants
--------------------------

Three runs were added to the top's testbench, from the interface description, and a testbench of the
partition alone. Each new check was seen to fail on a scratch copy of the RTL with one fault, and passes on
the real RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Fails on
   * - ``stall_sweep``
     - 144 frames of 1 to 13 cells, stalled 1 or 4 cycles before each beat in turn, before neighbouring
       beats and before every beat; every cycle with up_tready high and a frame queued must move a beat
     - a lane that pops a cycle late; the old lane with a registered ready ("uplink beat changed while
       stalled"); a count that ignores the last pop ("up_tvalid low in 111 cycles with up_tready high")
   * - ``ready_random``
     - up_tready random at 50, 90, 70, 30 and 10% over mixed frames and classes
     - the same faults ("89.79% of the cycles with up_tready high moved a beat at a duty of 90%")
   * - ``full_buffer``
     - fills the memory to its last cell, frees and refills three cells 16 times, then fills it again
     - both free-pool mutants below
   * - ``slice_traffic``, ``slice_resets`` (partition alone)
     - head requests, cell descriptors in the first cycle of each transpose frame, cell bytes, XOFF, and
       resets of 1 to 12 cycles
     - the send scheduler's mutants and the short-reset one

In the top's bench the stall runs share one run (``uplink``), because the bench holds twelve runs, and
``full_buffer`` is part of ``directed``. ``workload`` and ``refill`` read 100.00%; at every duty of
``ready_random`` every ready cycle moved a beat (51.4% of the cycles at 50%, 9.58% at 10%).

.. list-table::
   :header-rows: 1

   * - Survivor of run 33
     - Now
   * - top, rtl/spb_free_pool.sv:137 (spare_valid[2] in may_empty)
     - killed by ``full_buffer`` ("uplink frame of unknown identity")
   * - top, rtl/spb_free_pool.sv:245 (release_bank_hot[0], which only hits bank 0 row 148)
     - killed by ``full_buffer``
   * - rtl/spb_staging.sv:375 ('!rst_n' in hd_bad)
     - killed by ``slice_resets`` (a one-cycle reset on the request beat of an illegal-length frame)
   * - rtl/spb_send_sched.sv:40 (locked stuck at 1)
     - killed by ``slice_traffic`` ("cd_valid outside the first cycle of a transpose frame")
   * - rtl/spb_send_sched.sv:88 (chosen inverted in cd_first)
     - killed by ``slice_traffic``
   * - rtl/spb_staging.sv:338 (len_bad in len_good)
     - equivalent: it only gates the cut at beat 15 or later, and a head of illegal length is dropped 8
       cycles after its request beat, before beat 15 can come
   * - rtl/spb_slice.sv:279 (bank_ce[1] stuck at 1)
     - equivalent: an extra read of bank 1 in a cycle with no read command shows only on rd_data in cycles
       that carry no read word, which the spine never uses

The same draw's rtl/spb_slice.sv:124 (the reset value of adm_valid_q) is equivalent too: the stray answer
comes in the first cycle after reset, while the port still skips to tlast. With the partition's testbench
as an extra bench, a partition mutants run left only these three. The send scheduler's mutants can't be
seen from the top, because the spine starts the strobe at a fixed phase after every reset and never reads
cd_first.

Top sign-off on run 42's layout (stopped)
-----------------------------------------

`signoff run signoff/spb_top.toml -D rev=a0 --record -j 6` started at 09:54 beside the partition's run, the
top's audit configuration (`--only clocks,sdc,constrained,exceptions`, five times the time-outs) and the
project's checks. It was stopped by the landing at about 11:50, before it wrote its report, so its figures
are not recorded. By then lock, design, size, structure, crossings (9 of 9), equiv and placement had passed,
and rtl stood open under its row (its read stopped at 15 minutes, as before). The console lines are in
runs/signoff/spb_top-a0-run42-partial.txt. The audit had not ended either. An early run on the synthesized
top with the new lanes passed sdc (21 of 21) and constrained (19 of 19).

Project checks on runs 39 and 42:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the routed top with its RTL (``make equiv-routed-top``)
     - EQUIVALENT, 2 min 36 s
   * - scan shift (``make scan-shift``)
     - pass: 4 chains of 1,330 and 1,331 flops in the partition, 41 chains of 1 to 2,657 at the top
   * - four-state reset (``make xprop``)
     - pass: 500 clk_core and 156 mgmt_clk samples, 0 unknown
   * - Vt share (``make vt-share``)
     - pass: SLVT 15.0% of the top's 125,269 cells
   * - routed floorplan (``make floorplan-routed``)
     - pass: partition 49.6%, block 151,402 um2 at 6.94:1, channels 4.992 um
   * - clock report (``make clock-report``)
     - pass: partition insertion 245 to 295 ps at SS; top 380 to 730 ps at SS, its partitions' pins
       included
   * - port buffers (``make port-buffers``)
     - pass: 753 port bits meet a buffer of the top and 806 a partition's own
   * - flat timing (``make flat-timing``)
     - fail: setup -36.1 ps in the functional mode at SS; hold +4.6 ps at FF and +16.5 ps at SS in both
       modes; setup passes at FF and in scan shift
   * - IR share (``make ir-share``)
     - not run: it needs the top's sign-off report
   * - pin comparison (``make pin-compare``)
     - not run for the top, which has no b0 layout
