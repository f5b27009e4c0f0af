Runs 87 to 97: where the routed top's setup goes, trials on the clock and the placement, a second ECO round
============================================================================================================

Every top trial below starts from run 76 (``make final-top`` at commit 578f5a5, a0) and was timed at SS with
the flow's constraints on extracted wires unless it says otherwise. The trials ran at four router threads,
from scripts outside the tree; none of them is committed.

Runs 87 and 88: the partitions' whole sign-off with the bands, again
--------------------------------------------------------------------

Runs 85 and 86 ended with the session that started them, before their mutant, gate simulation, drc, ir
and record checks. ``signoff run signoff/spb_slice.toml -D rev=REV --record -j 3`` was started again on
the same band layouts (run 73), a0 as run 87 and b0 as run 88, both from 15:05 UTC, and both ended with
SIGNOFF PASS at about 19:50 UTC: a0 28 checks, b0 29, with ``--record`` writing their figures to
runs/signoff.csv (excerpts in runs/signoff/spb_slice-a0.txt and spb_slice-b0.txt; run 61's are kept as
spb_slice-a0-run61.txt and spb_slice-b0-run61.txt).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, hold
     - Mutants caught (all, control)
     - Power, IR drop
   * - 87 (a0)
     - +13.7 ps, +5.5 ps
     - 96.7% (29 of 30), 100% (20 of 20); by the partition's own bench alone 93.3% and 80.0%
     - 20.1 mW, IR drop 0.30%
   * - 88 (b0)
     - +14.5 ps, +9.7 ps
     - 96.7%, 100%; by its own bench alone 93.3% and 80.0%
     - 20.1 mW, IR drop 0.28%

The one survivor of the partition's own bench is the known one, u_stage0's len_bad held at 0 where it sets
len_good (README, Status). Line and branch coverage are 100% by the partition's own bench in both.

Where the time goes on run 76
-----------------------------

The router's failing-path report on run 76's routed and ECO'd database splits each failing register's
worst path into clock, logic, buffers and wire, and gives the wire that a straight route would take
(``best``) and the route's length over the distance between its ends (``detour``). The worst path of
each group (ps, um):

.. list-table::
   :header-rows: 1

   * - End
     - From
     - Slack
     - Clock
     - Logic
     - Buffers
     - Wire (best)
     - Detour
   * - up_tuser
     - u_qm.u_lane_user.read_hot_q
     - -135.2
     - -112.3
     - 116.2
     - 233.7
     - 45.4 (58.9)
     - 1.16 over 176 um
   * - u_adm.drop_charged
     - u_adm.credit_class[1]
     - -88.9
     - -43.2
     - 623.9
     - 91.5
     - 216.5 (15.8)
     - 4.19 over 47 um
   * - u_adm.room_class[7]
     - u_adm.judge_share_total
     - -83.4
     - -55.8
     - 650.8
     - 133.5
     - 140.8 (51.8)
     - 1.40 over 155 um
   * - u_adm.credit_class[3]
     - u_adm.answer_class[8]
     - -75.9
     - -48.1
     - 765.5
     - 25.8
     - 129.7 (34.0)
     - 1.41 over 103 um
   * - u_adm.adm_accept
     - u_adm.room_class[5]
     - -71.3
     - -44.4
     - 612.1
     - 53.6
     - 256.7 (11.9)
     - 6.65 over 37 um
   * - u_adm.cand
     - u_adm.port_exp_room[10]
     - -61.0
     - -54.4
     - 784.2
     - 30.3
     - 79.4 (14.7)
     - 1.79 over 44 um
   * - u_adm.u_prefix.ahead_class
     - u_adm.cand_class
     - -55.7
     - -54.6
     - 594.6
     - 179.6
     - 121.1 (74.3)
     - 1.22 over 221 um
   * - u_adm.judge_total
     - u_adm.sum_cells[2]
     - -48.6
     - -48.0
     - 512.2
     - 211.7
     - 152.6 (10.5)
     - 13.0 over 32 um

What this says:

- On the admission's paths the logic alone takes 510 to 790 ps of the 1,000 ps period, before clock to
  output (50 to 70 ps), setup (about 23 ps) and the 30 ps uncertainty. The lone check (``cand``) would miss
  with a perfect clock and a straight wire. No clock or placement change closes these paths; the logic
  between the registers has to be shorter.
- The clock costs 43 to 60 ps on each admission path (late launch, early capture and the 5% OCV on the
  parts of the tree that the two registers do not share). The registers of u_adm sit at 686 to 711 ps of
  latency, within 25 ps of each other, so most of the cost is the derate on about 450 ps of unshared tree.
- The decision's paths wander: adm_accept's route is 6.6 times the distance between its ends, judge_total's
  13 times. They pass through logic that the other ports' decisions share, which the placer spreads over
  the 250 um that the admission occupies.
- The uplink's user bits miss on clock and buffers: their lane registers are clocked 112 ps after the
  register that the port budget counts from, and sit 175 um east of the pins at the centre (x = 596 to
  784 um, pins at x = 510 um).

Run 89: the clock tree's skew bound, at the tree stage
------------------------------------------------------

The clock tree stage of run 76 was run again from its placement with other tree settings, and the groups
of failing ends compared before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Worst groups before repair (ps)
   * - 25 ps skew bound (run 76)
     - 375.4 to 675.3
     - cand -308.1, credit_class -294.1, drop_charged -274.9, room_class -172.8
   * - 100 ps skew bound
     - 259.8 to 595.8
     - cand -301.9, credit_class -295.4, drop_charged -273.3, room_class -182.8
   * - 100 ps bound, 80 ps of skew on purpose asked for, the direct port nets freed for the tree
     - as above
     - as above: the tree builder made no skew on purpose, and gave hold at clock gates or ports as the
       reason (its message is quoted in tools/README.rst)

A shallower tree moves the admission's groups by less than 10 ps either way, so the tree's depth is not
what the admission lacks. On run 84's routed layout (the 110 ps bound), the spine's port registers lay
within -19.1 and +45.7 ps of the mean arrival at SS and -12.1 to +37.7 ps at FF, measured by a script of
this pass against sign-off's mean (not sign-off's check).

Run 90: the admission in a region
---------------------------------

The admission's registers (u_adm but its statistics) and every cell in their fan-in cones, 43,852 cells
and 6,014 um2, were held to a region of the spine, x = 210 to 480 um (90a) or 250 to 460 um (90b).
Placement reached -682.0 and -784.4 ps, and the clock tree stage -1,384.1 and -2,284.0 ps: the cones reach
back to every partition's pins, and pulling them into 250 um stretches those wires across the die. Both
were stopped after the tree.

Run 91: the user lane beside its pins, placed afresh
----------------------------------------------------

The user lane's registers and the fan-in cones of up_tuser, up_tvalid and up_tlast (322 cells) held to a
region of x = 492 to 528 um, the lanes' height, over the centre pins. Before repair at the tree stage,
up_tuser went from -188.7 to -41.9 ps, but the new placement moved the admission's groups by up to 120 ps
(judge_total -422.4 against -269.8), and global routing stopped on congestion (16% of the die over
capacity, up to 161% at x = 424 um).

Run 92: the user lane moved into its region on run 76's placement
------------------------------------------------------------------

Run 76's global placement with only the user lane's 395 cells moved into that region, then placed, treed
and routed globally as run 76 was. Placement read -148.9 ps (run 76: -249.0 ps), but global routing after
repair read -299.3 ps (TNS -143.4 ns) against run 76's -232.0 ps (TNS -60.3 ns): the link store's write
data (u_qm.lk_wdata, -299.3 ps) and the class queues' heads (-221.1 ps), which use the centre, now detour
round the region. Not taken.

Run 93: the router's retuning of the routed clock tree
------------------------------------------------------

On run 76's ECO'd database, the router retuned the routed tree, with skew on purpose up to a bound, rerouted
and extracted again, and kept a round only where it gained (tools/README.rst names the command):

.. list-table::
   :header-rows: 1

   * - Skew on purpose
     - Judged by
     - Result (setup at SS, hold at SS and FF)
   * - 30 ps
     - worst slack
     - kept: -107.4 ps, hold +6.9 and +0.9 ps
   * - 45 ps
     - worst slack, and total slack
     - kept: -101.2 ps, hold +7.6 and +6.9 ps
   * - 60 ps
     - worst slack, two rounds
     - first kept: -105.6 ps, hold -2.4 ps at SS; second undone (-90.6 ps, hold -36.6 ps)
   * - 80 ps
     - total slack
     - undone: -118.8 ps, hold -2.7 ps

Before any round the database read -135.2 ps. With 45 ps, re-extracted, the gain is the uplink's user bits
(-135.2 to -106.1 ps); the admission loses: room_class -83.4 to -91.2 ps, drop_charged -88.9 to -96.5 ps,
adm_accept -71.3 to -75.5 ps. The spine's port registers stayed within -20.1 and +35.7 ps of the mean at SS
(script of this pass). Sign-off's setup item is set by the admission, so the retuning would worsen it while
easing the output budget item. Not taken.

Run 94: the fault rows of the top, tried again
----------------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only electrical,clocks,sdc,constrained,exceptions -j 3`` with
sign-off 1.6d on run 76's layout. Electrical: the port buffer item fails as before, on 806 ports
(port_tdata[0] and 801 more), and slew at the same three pins as in run 76's partial run. The constraint
audit that clocks, sdc, constrained and exceptions share was stopped by its 60-minute time-out in the
functional mode at SS, as in runs 26 and 33, so those four checks stay open (runs/signoff/
spb_top-a0-run94-retry.txt). The fault rows in signoff/pending say so.

Run 95: the top of b0, sign-off's layout and timing checks
----------------------------------------------------------

``signoff run signoff/spb_top.toml -D rev=b0 --only placement,macros,grid,routing,lvs,slack,corners,
parasitics,electrical -j 3`` on run 81's layout. Its result is in the section "Run 95: results" at the end of
this record.

Flat timing on run 76
---------------------

``make flat-timing REV=a0 TOP_SIGNOFF=build/signoff/spb_top-a0-partial``, with the top's parasitics from
run 76's partial sign-off run and the partition's from run 87: setup fails at SS in the functional mode
(-128.7 ps), and passes at FF (+94.2 ps); hold passes in both modes (+13.8 ps at SS, +6.7 ps at FF). Scan
shift passes at both corners.

Run 95: results
---------------

Placement, grid, lvs, macros, parasitics, corners and routing pass on b0's top (runs/signoff/
spb_top-b0-run95-partial.txt). Setup fails at SS by 110.9 ps (440 of 48,831 ends, -14.88 ns in all), worst
u_adm.sum_cells[15][2] to u_adm.judge_class_total[7][7]; every other slack item passes, hold at FF by
2.8 ps (scan_in[39] to a free-map register). Unlike a0, b0 meets up_tuser's output budget and has no pin
over the slew limit. Electrical fails only on its port buffer item (804 ports, the known fault of the
command). The pending rows for a0's slew and output budget were keyed to every revision, so this run asked
for their removal; they are now keyed to a0 alone (``spb_top-a0:...``).

Run 96: a second ECO round for the nets left over a limit
---------------------------------------------------------

Run 76's ECO round repairs the nets over a slew or load limit, but once those nets are routed again some end
over it: the flow's report on run 76 lists nine pins, the worst rebuffer7621/A at 0.473 ns against 0.32 ns,
and sign-off found three. Run 83's second round took every net within 15% of a limit (273 nets, 743 cells)
and lost 43 ps of setup. A second round of the same ECO, which takes only the nets over a limit, found 10
such nets on run 76's routed layout (setup repair stays out, beyond the ECO's reach), added or resized 28
cells, took the wires of 6 nets off and routed them with no router violation in the first pass, in 3.5
minutes. The flow's report then lists no pin over a limit, with setup at -118.3 ps (TNS -15.86 ns against
-15.64 ns) and hold +9.2 ps at SS and +7.5 ps at FF, as before. ``make final-top`` runs both rounds from
commit 2881ad3 on, and built the same result again. On it the routed netlist is EQUIVALENT to the RTL
(``make equiv-routed-top``), and port buffers, Vt share (SLVT 14.3%) and the routed floorplan pass.
Sign-off's layout and timing checks on it (``--only placement,grid,macros,routing,lvs,slack,corners,
parasitics,electrical -j 3``, runs/signoff/spb_top-a0-partial.txt; run 76's excerpt is kept as
spb_top-a0-run76-partial.txt): placement, grid, macros, lvs, parasitics, corners and routing pass, and no
pin is over a slew or load limit at any corner in either mode, so the six pending rows for a0's slew are
removed. Hold passes at every corner (+10.6 ps at FF). Setup fails at SS by 79.7 ps (356 ends, -11.90 ns
in all; run 76: 80.2 ps, 352 ends), and up_tuser's output budget by 46.5 ps. Electrical fails otherwise
only on its port buffer item.

Since a0's routed netlist changed, the top of b0, which is placed again from it, was built again too
(run 97, below).

Run 97: the top of b0 with the second ECO round
-----------------------------------------------

``make final-top REV=b0`` after run 96. The b0 floorplan takes a0's routed netlist without its buffers, so
a0's second round left b0's netlist, floorplan and placement as they were (the stamps of every stage up to
the routing matched), and only b0's own second ECO round ran: 2 nets over a limit, 6 new or resized cells,
no router violation, setup -105.5 ps (TNS -20.31 ns) and hold +14.5 ps at SS and +5.6 ps at FF in the flow,
as in run 81. The routed netlist is EQUIVALENT to the RTL, and port buffers and the routed floorplan pass.
Sign-off's layout and timing checks, as in run 95 (runs/signoff/spb_top-b0-partial.txt): placement, grid,
macros, lvs, parasitics, corners and routing pass; electrical fails only on its port buffer item (804
ports); setup fails at SS by 110.9 ps (441 ends, -14.86 ns); hold passes, +2.0 ps at FF (scan_in[39] to a
free-map register), and the output budgets are met.
