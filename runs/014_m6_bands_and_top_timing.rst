Runs 73 to 86: M6 bands over the partitions, and the routed top's timing
=========================================================================

Every layout below was built at four placement threads and four to eight routing threads, from commit
e5ccea7 unless a run says otherwise.

Run 73: the partitions keep two M6 bands for the top
----------------------------------------------------

Run 65 showed that the spine alone cannot carry the mended admission: 2,052 nets must cross x = 381 um
where the router counts 1,680 tracks, because over the partitions the top had only M7, which runs north and
south. The partition used M6 for 23% of its wire (33,433 of 146,311 um) and filled 12% to 25% of the M6
tracks in every 5 um of its height. It now blocks M6 for its own signal and clock wires in two bands,
15.104 to 40.512 um and 56.704 to 86.400 um from its south edge (on M6 tracks), and its abstract obstructs
M6 only outside them. Its M6 straps stay in the bands as supply pins, and the top's power grid is unchanged
(its special wires are identical to run 65's).

.. list-table::
   :header-rows: 1

   * - Partition
     - M6 wire
     - Setup at SS (flow, routed)
     - Hold at FF (flow, routed)
     - Router violations
   * - a0, run 48's layout
     - 33,433 um
     - +18.3 ps
     - +2.7 ps
     - 0
   * - a0 with the bands
     - 26,163 um, none of it in the bands
     - +13.2 ps
     - +6.9 ps
     - 0
   * - b0 with the bands
     - 
     - +11.7 ps
     - +9.9 ps
     - 0

Run 74: the top routes
----------------------

The top of the present RTL (107,015 cells) placed at -317.8 ps (TNS -86.9 ns) and reached +22.5 ps after
the clock tree's repair. Its nets across the spine's lines were as in run 65 (1,979 at x = 381 um), but
global routing now ended at its first pass, with no line short of tracks::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 139% near
    (310.1, 16.0) um. With 36216 tracks over 115% and 0 gcell edges short of free tracks (0.6 tracks a
    crowded gcell), most such dies close.

Detailed routing went from 63,997 violations to 2,787 in three iterations and to none in the 26th, in 26
minutes. Before routing, 66 of the 196 violations left at iteration 20 were M7 shorts over partitions 2 and
3 (x = 300 to 400 um), where the admission's wires climb to the bands. The layout picture shows the top's M6
wires over partitions 1 to 5.

Setup is the open item. On the global routes the top read -359.8 ps, -277.3 ps after repair, and routed
-142.5 ps (TNS -37.2 ns) at SS; hold was +9.6 ps at SS and +3.2 ps at FF. The ECO round's setup repair
(1,242 new or resized cells on the extracted wires, -64.4 ps by its own estimate) ended at -138.8 ps once
the nets were routed again, with TNS grown to -60.0 ns, and no router violation.

Where the time goes
-------------------

Endpoint groups under 0 ps after run 74's ECO, timed on its extracted wires at SS with the flow's
constraints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Failing
     - Path
   * - u_adm.credit_class
     - -138.8
     - 78 of 97
     - drop sums: answer_class decoded and buffered (200 ps), a tree of seven full-adder levels, the final add
   * - u_adm.cand
     - -123.6
     - 16 of 16
     - lone check: class room plus credit, the lone limit's shift and clip, 16-way broadcast, class select
   * - u_adm.room_class, room_port
     - -119.7, -99.2
     - 114 of 120, 187 of 207
     - the pool left (three-operand add) scaled and less the count, then clipped
   * - u_adm.u_prefix.ahead_class, ahead
     - -95.0, -80.5
     - 72 of 115, 62 of 99
     - the all-to-all prefix sums
   * - u_adm.adm_accept, drop_charged
     - -86.7, -82.7
     - 15 and 16 of 16
     - the decision: class total, broadcast, class select, compare
   * - u_qm.u_class_queues.head
     - -82.0
     - 776 of 896
     - link read data from the partitions' pins to the class queues

On all of these the clock costs 90 to 100 ps: launch registers are clocked at about 700 ps and capture
registers at about 605 ps, with 10 to 55 ps of reconvergence credit. The tree has 15 levels to match the
partitions' insertion delay, and two registers side by side in the admission often part at its second
level, so the 5% derate falls on nearly the whole of both branches. The clock tree's own report at CTS gives
a skew of 24.3 ps, and "by the timer the registers of clk_core lie 125.7 ps apart, over all ways and edges,
derates included" (run 76).

Runs 75 to 83: what moved the routed top's setup
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesis
     - Placement
     - Global route, after repair
     - Routed at SS
   * - 74
     - commit e5ccea7
     - 107,015 cells
     - -317.8 ps, TNS -86.9 ns
     - -277.3 ps, TNS -192.2 ns
     - -142.5 ps, TNS -37.2 ns
   * - 75
     - decision and lone check as three-operand signed sums of room, credit and term (not committed)
     - 105,262 cells
     - -400.9 ps: each class's room and credit now reach 32 selects, and credit_class passes six buffers
       (485 ps) before its first gate
     - stopped: 19% of the die over 115%, 81,261 tracks
     - -
   * - 76
     - the top's synthesis aims its cells at a late derate of 25% (commit feadb30)
     - 105,497 cells, 14.3% SLVT
     - -249.0 ps, TNS -45.1 ns
     - -232.0 ps, TNS -60.3 ns
     - -118.3 ps, TNS -15.6 ns; hold +9.3 ps at SS, +7.5 ps at FF
   * - 77
     - run 76 with the router's high effort in every top stage (not committed)
     - as 76
     - -28.0 ps, TNS -0.2 ns
     - -408.8 ps, TNS -256.8 ns
     - stopped in detailed routing (694 violations at the 7th iteration)
   * - 78
     - the router's own repair on extracted wires, on run 74's ECO (not committed)
     - as 74
     - -
     - -
     - with its slew and load repair: 10,812 buffers against crosstalk, stopped; without it, it ends at once,
       since "setup is too far from its target for new wires to pay"
   * - 79
     - run 76 with each dropped candidate's share taken in the decision cycle and its class held one-hot
       (not committed)
     - 104,774 cells
     - -388.7 ps (the lone check, from room_class)
     - stopped: -513.9 ps before repair
     - -
   * - 80
     - run 76 with the top's own clock sinks (10,668 register and gate pins) put behind a chain of eight
       BUFx12f at the root before the tree is built (not committed)
     - as 76
     - as 76; +13.9 ps after the clock tree's repair
     - -168.9 ps, TNS -106.4 ns
     - -94.0 ps, TNS -16.1 ns; hold +4.4 ps at SS and -8.1 ps at FF
   * - 82
     - run 79's change with the class rooms built from the pool left in carry-save form, each term scaled on its
       own (not committed)
     - 106,317 cells
     - -168.2 ps, TNS -20.4 ns; -132.0 ps after the clock tree's repair
     - -512.0 ps before repair
     - stopped: 109 router violations at the end of detailed routing, so extraction refused the layout

On run 76's routed layout before its ECO round, timed the same way, 468 of the 3,000 worst ends fail (TNS
-16.9 ns): the uplink's user bits at -135.0 ps (22 of 22; their lane registers are clocked 120 ps after the
registers that the port budget counts from; -118.3 ps in the flow's report after the ECO round), room_class -82.5 ps (114 of 120), credit_class -74.9 ps (75 of 100), drop_charged
-68.4 ps, the lone check -61.0 ps, the prefix sums -57.9 ps, and about 20 smaller groups in the admission
and the queue manager.

Run 79's change passed all 22 runs of the top's testbench (``tb/run_bench.sh``), but its layout placed and
routed globally far worse than run 76's, on paths that it does not touch, so one layout of it does not say
whether it helps.

Run 80's chain did not shorten the tree: the tree builder still balanced the registers to 395 to 703 ps, and
by its timer they lay 132.1 ps apart (125.7 ps in run 76). Its routed setup was 24 ps better because the
uplink's user bits gained (-59.7 ps against -135.0 ps, both timed as above before an ECO round), while the admission's
groups moved both ways (prefix sums -94.0 against -57.9 ps, lone check -74.3 against -61.0 ps, room_class
-82.8 against -82.5 ps). Hold at FF then failed: -8.1 ps in the flow, and by the same timing as above
every one of the 40 worst hold ends was short, up to -14.6 ps, on the partitions' MAC and scan inputs and on
u_qm.held_first. The ECO round repairs none of these beyond its 5 ps margin on port inputs, so the chain is
not taken.

Run 76's ECO round with setup repair added 457 buffers and left 6 router violations after three passes,
so the round failed. Since run 74's repair also lost ground once routed, the ECO now leaves setup alone on
a layout that misses by more than 40 ps (commit 578f5a5); it still repairs slew and load (143 nets), the
port inputs' hold and the reset chain. Run 76 then ended with no router violation, at -118.3 ps
(TNS -15.8 ns) and +9.2 ps of hold at SS, +7.5 ps at FF. This is the layout that ``make final-top`` builds
at that commit.

Placement and clock-tree figures do not rank these changes: run 77 placed at -28 ps and was the worst on
the global routes, and run 79's change does not touch the path that placed worst. Only the global routes
and the routed timing follow the spine's crowding and layer choice.

Run 81: the top of b0
---------------------

``make final-top REV=b0`` at commit 578f5a5, from run 76's routed a0 netlist and the b0 partition with the
bands, routed with no router violation: -196.1 ps on the global routes after repair, -107.0 ps routed and
-105.5 ps (TNS -20.3 ns) after the ECO round, with hold at +14.5 ps at SS and +5.6 ps at FF.

Sign-off's checks on run 76
---------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only placement,macros,grid,routing,drc,lvs,slack,corners,
parasitics,electrical,power,ir -j 6`` on run 76's layout (runs/signoff/spb_top-a0-run76-partial.txt). Placement,
grid, macros, lvs, parasitics, corners, power, ir, routing and drc pass (no router marker, no DRC violation
outside the 17 rules that stock blocks break), so the top's wires over the partitions' bands neither short
nor open. The partition's own sign-off report was absent while this ran (its whole run had been started
again), so power (44.2 mW) and ir (0.89%) count the partitions at nothing and are not the block's figures.
Slack fails on setup alone, by less than the flow reads, and hold passes everywhere (+9.7 ps at FF)::

    fail setup/func/SS: -0.080196 ns (at least 0), u_adm.judge_share_total[3]$_SDFF_PP0_/QN to
      u_adm.room_class[7][12]$_DFF_P_/D; 352 of 48831 endpoints miss, by 11.84 ns in all
    fail output_setup/func/SS: -0.047506 ns (at least 0), u_qm.u_lane_user.read_hot_q[3]$_SDFFE_PP0P_/QN
      to up_tuser[13]; 24 of 667 endpoints miss, by 0.6521 ns in all

Electrical fails on its known port buffer item and on slew at three pins, two long nets on M2 and M3 between
buffers (rebuffer7621/A 0.417 ns and max_length22644/A 0.370 ns at SS, against 0.32 ns). The flow's own
timing reads the first at 0.473 ns after the ECO round and passes the second.

Run 83: a second ECO round for slew, not taken
----------------------------------------------

A second round repaired the 273 nets within 15% of the slew limit (743 new or resized cells) and routed
clean after three passes, but its buffers lengthened timing paths: setup went from -118.3 to -161.8 ps,
on judge_cand[13] to port_count[13], where four new slew buffers added 240 ps. The round is not kept, and
the three slew pins stay open in signoff/pending.

Run 84: a looser skew bound for the clock tree, not taken
---------------------------------------------------------

Run 76's placement with the clock tree built under a skew bound of 110 ps in place of 25 ps, and 80 ps of
skew on purpose asked for, at eight router threads in place of four. The tree builder made no skew on
purpose ("hold at a clock gate or a port is not checked or cannot be mended"), but it joined far cells in
twos to fours and built a shallower tree: latency 259.8 to 595.8 ps against 375.4 to 675.3 ps, skew 70.0 ps
against 24.3 ps. The top routed with no violation at -84.0 ps (TNS -15.3 ns), hold +30.6 ps at SS and
-4.1 ps at FF, against run 76's -118.3 ps. The spine's port registers must lie within 50 ps of the mean clock
arrival, which a 110 ps bound no longer holds the tree to, so the bound is not taken. A shallower tree that
keeps the port registers together is the next thing to try.

Runs 85 and 86: the partitions' whole sign-off with the bands, not ended
------------------------------------------------------------------------

``signoff run signoff/spb_slice.toml -D rev=REV --record`` on the band layouts of run 73, a0 at four jobs
(run 85) and b0 at three (run 86), from 05:34 UTC beside the top's runs. A first pair, started at 04:13, was
stopped at its bench builds when a stray-process clean-up in this pass also ended their compilers; it gave
no result, and both were started again. When this record was written the runs had not ended. Every check
that had ended passed, with no failure:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Setup at SS, hold at FF
     - Not yet ended
   * - 85 (a0)
     - 21, among them lvs, routing, electrical, slack, corners, clocks, bench, coverage and power
     - +13.7 ps, +5.5 ps
     - macros, mutants, gate simulation, drc, ir, record
   * - 86 (b0)
     - 22, among them lvs, routing, electrical, slack, corners, macros, bench and coverage
     - +14.5 ps, +9.7 ps
     - power, mutants, gate simulation, drc, ir, record
