Runs 98 to 119: the user lane's registered heads, the top's placement density, admission trials
===============================================================================================

Every run below builds the top of a0 from synthesis unless it says otherwise, on a fresh machine of the same
kind (15 cores, 47 GB). Runs at four router threads ran in work trees outside the repository; the runs that
the committed files make are at the flow's default of eight, and runs 104 and 106 show that the two counts
gave the same placement and routing here.

The run that decided: the user lane's registers and the placement density
-------------------------------------------------------------------------

In runs 96 and 97 up_tuser missed its 550 ps output budget in a0 because the user lane's six-entry read and
its pop select stood between the lane's registers and the centre pins, 175 um away. Commit 212abff has the
user lane load its kept and next heads into registers a cycle ahead, so that up_tuser and up_tlast leave
through the pop select alone (specification, RTL freeze). ``make lane-proof`` proves the lane with and
without the registered heads equal to the direct lane at its ports, and fails on a copy without the push
forwarding.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Placement (ps, TNS ns)
     - Global route, repaired
     - Routed, after the ECO rounds
   * - 103
     - commit bb65701 again (run 76's netlist), to check the machine
     - 105,497
     - -249.0, -45.06 (as run 76)
     - passes, 15% of the die over 115%, up to 145% near x = 418 um; stopped in detailed routing
     - -
   * - 99
     - registered user heads (212abff), density 0.65
     - 104,064
     - -195.7, -35.5
     - fails: 15% of the die over 115%, up to 161% near (346.6, 55.9) um, "unlikely to close"
     - -
   * - 105
     - as 99, density 0.62
     - 104,064
     - +52.2, 0
     - -217.0, TNS -83.2 ns; stopped in detailed routing
     - -
   * - 104
     - as 99, density 0.60
     - 104,064
     - -168.5, -28.1
     - -184.7, TNS -63.5 ns
     - -53.7 ps, TNS -5.91 ns; hold +20.0 ps at SS, +12.1 ps at FF
   * - 107
     - run 104's ECO with setup repair allowed up to 60 ps
     - as 104
     - -
     - -
     - -65.3 ps, TNS -5.88 ns; not taken

Run 103 reproduced run 76's placement to the picosecond, and its global routing closed, so run 99's failure
came with the new netlist and not with the machine. The congestion report of run 99 puts the overflow on the
south rows under the lanes' pins (up_tdata[128] to [255] with the spine's own nets, capacity 19 to 28 and
usage 25 to 34 tracks per gcell), which the global router's message attributes to density. At 0.60 the same
netlist routes, and the failing ends before the ECO are the class credits (u_adm.credit_class, -54.0 ps from
u_adm.drop_charged); up_tuser is no longer among them. Density 0.62 read better at placement (+52.2 ps) but worse after the repair of global routing (-217.0
against -184.7 ps), where the wires are known, so commit c34f800 sets 0.60.

The ECO's setup repair stays off beyond 40 ps of negative slack. With the bound raised to 60 ps (run 107)
it took 785 cells in place of 660 and the wires of 421 nets in place of 140, and ended 11.6 ps worse, as it
did on runs 74 and 76, so the bound stays.

Run 106 is ``make final-top`` at commit c34f800, with the figures of run 104. Its routed netlist is
EQUIVALENT to the RTL, Vt share passes (SLVT 23.1%) and so does the routed floorplan, but the port buffer
check failed: the placement's repair had split scan_en's net and left three scan flops on the port itself,
which the clock tree stage's buffer_ports does not look at again, since scan_en is under case analysis.
A port buffer put in at the clock tree stage (run 108) changed the routing as a whole: -78.4 ps of setup
(TNS -13.5 ns) and -9.4 ps of hold at FF after routing, against -54.0 ps and +12.1 ps. Commit 5a81d11
puts it in at the ECO round instead, which leaves the routed layout as it was (run 109, below).

Admission trials at placement
-----------------------------

The admission's failing paths of runs 96 and 97 were first restructured in the RTL and judged at placement.
Synthesis of the admission alone could not rank them: the synthesizer sizes every path to just meet its
aim, and its estimate moved by up to 100 ps between neighbouring aims (at 1.30, 1.35 and 1.40 times the
late derate the admission of commit bb65701 missed by 126, 214 and 83 ps). Each trial below carries the
registered user heads, and none was committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Placement (ps, TNS ns)
   * - 99
     - none (for comparison)
     - 104,064
     - -195.7, -35.5
   * - 98
     - rooms built from terms scaled a cycle ahead in registers, the decision and lone check as one signed
       sum of room, credits and term, the class credit kept as two scaled parts
     - 112,619
     - -427.1, -134.9
   * - 102
     - the pool and class rooms and credits kept once for each group of four ports
     - 108,121
     - -489.3, -283.7
   * - 100
     - synthesis aims the admission's cells at 40% beyond the late derate, the rest at 25%
     - 112,900
     - -399.7, -115.6
   * - 101
     - synthesis aims every cell at 35% beyond the late derate
     - 109,879
     - -327.0, -60.7

Every trial that added cells to the spine lost 130 to 290 ps at placement, and the losses spread beyond the
admission (run 98's worst end is the free pool's bank pick, -427.1 ps). On run 99's placement the decision's
worst path (u_adm.room_class[6] to u_adm.drop_charged[9], -175.1 ps) spends about 220 ps in the buffers
that carry a class total to sixteen decisions and 190 ps in the wire to drop_charged, and the prefix sums'
worst (u_adm.cand_cells[28] to u_adm.u_prefix.ahead[7], -195.7 ps) about 260 ps in buffers. Run 98's
three-operand compares gave each class's room and credits 32 loads each, as run 75 found before.

Run 109: the top of a0 as ``make final-top`` builds it
------------------------------------------------------

``make final-top REV=a0`` at commit 5a81d11 routes run 106's layout again, with the port buffer on scan_en
put in by the first ECO round (661 new or resized cells, wires of 140 nets taken off, no router violation
in the first pass). In the flow it misses setup at SS by 54.0 ps (TNS -5.95 ns), with hold +20.0 ps at SS
and +12.2 ps at FF. The routed netlist is EQUIVALENT to the RTL (``make equiv-routed-top``), and port
buffers, Vt share (SLVT 23.1% of 138,125 cells, against 25%) and the routed floorplan pass. Timed again on
the ECO's parasitics by a script of this pass (not sign-off), 362 ends fail, spread over the link store's
write data (-52.4 ps), the admission's class sums, port counts, class credits, unused-cell sums, prefix
sums, decisions, lone checks and rooms (-28.9 to -44.8 ps), and three up_tdata bits (-4.2 ps).

Runs 110 to 113: the top of b0, and the density once more
---------------------------------------------------------

``make final-top REV=b0`` after run 109 (run 110) places b0 again from a0's routed netlist without its
buffers, and routes with no router violation. It misses setup at SS by 136.3 ps in the flow (TNS -28.75 ns),
with hold +22.9 ps at SS and +9.6 ps at FF; run 97 read -105.5 ps at density 0.65 on the netlist before
the registered heads. Its routed netlist is EQUIVALENT to the RTL, port buffers, Vt share (SLVT 22.4%) and
the routed floorplan pass, and ``make pin-compare`` passes at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision, density
     - Global route, repaired
     - Routed
   * - 110
     - b0, 0.60
     - -290.6 ps, TNS -159.3 ns
     - -136.3 ps after the ECO rounds
   * - 111
     - b0, 0.65
     - -392.9 ps, TNS -353.2 ns
     - stopped
   * - 113
     - b0, 0.55
     - -249.9 ps, TNS -152.3 ns
     - -130.1 ps after the first ECO round, hold +3.6 ps at FF
   * - 112
     - a0, 0.55
     - -207.4 ps, TNS -102.3 ns
     - stopped
   * - 104
     - a0, 0.60
     - -184.7 ps, TNS -63.5 ns
     - -53.7 ps

At 0.55 b0 gained 6 ps after routing and lost 6 ps of hold at FF, and a0 lost 23 ps at global routing,
so both revisions keep 0.60.

Run 109: sign-off's checks, and the ECO's reset chain and slew limit
--------------------------------------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only placement,macros,grid,routing,drc,lvs,slack,corners,
parasitics,electrical,power,ir -j 4`` on run 109 (runs/signoff/spb_top-a0-run109-partial.txt, written by
hand from the run's log, since the run was stopped in drc after 114 of 309 windows and wrote no report):
placement, grid, lvs, macros, power, ir (0.68% on VDD, 0.78% on VSS, static) and corners passed. up_tuser's
output budget is met, so nothing fails under its pending row. Slack failed on setup at SS (-55.0 ps, 292
of 48,923 ends, -4.49 ns in all, worst u_qm.write_addr_q[3] to u_slice0/wr_addr[3]) and on the core reset
in scan shift: removal at u_core_reset_sync by 90.4 ps at SS and 59.8 ps at FF, and hold at
slice_rst_n[3] by 4.8 ps at FF, where test_mode passes rst_core_n straight on. Electrical failed on one pin
at 327.1 ps of slew (u_adm.head_class[8][1]/D), which the flow had put under 320 ps, and on its port buffer
item (806 MAC port bits, the known fault of the command).

Commit 0ebb052 gives the ECO two more edits: six buffers between rst_core_n and its port buffer, once, as the
management reset already has three before its synchronizer, and a finding limit of 310 ps of slew, so that
the nets within 3% of Liberty's limit are repaired too. Run 114 is ``make final-top`` with it: the routing
stage ran again (its settings file changed) to the same -54.0 ps, and the first ECO round put in the reset
chain and the scan_en buffer, repaired 261 nets (794 new or resized cells, wires of 168 nets taken off,
no router violation); the second repaired 3. Setup in the flow is -54.3 ps (TNS -5.85 ns) and hold +20.1
ps at SS and +12.2 ps at FF.

Run 117: sign-off's checks on run 114
-------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only placement,routing,slack,corners,parasitics,electrical
-j 4`` on run 114 (runs/signoff/spb_top-a0-partial.txt). Setup fails at SS by 54.4 ps (287 of 48,923
ends, -4.38 ns in all, worst u_qm.write_addr_q[3] to u_slice0/wr_addr[3]), and nothing else in slack: the
core reset's removal and hold in scan shift pass, and so does up_tuser's output budget, so its pending row
is removed. Electrical fails only on its port buffer item (806 ports, the known fault of the command): no
pin is over a slew or load limit. Placement, routing, parasitics and corners pass. Hold passes at every corner, worst +5.3 ps at FF (scan_in[31] into partition 7), and the core reset's removal in scan shift by 3.6 ps at FF. drc, lvs, grid, macros, power and ir were not run again on
run 114; they passed on run 109, but for drc, which was stopped there.

On the same layout ``make equiv-routed-top`` proves the routed netlist EQUIVALENT to the RTL, and port
buffers, Vt share (SLVT 23.1% of 138,228 cells), the routed floorplan, scan shift at both levels, the
four-state reset check and the clock report (clk_core insertion 287.1 to 635.1 ps at SS) pass.


Runs 116 and 119: the top of b0 with the ECO's new edits
--------------------------------------------------------

``make final-top REV=b0`` after run 114 (run 116). Since a0's ECO resized cells, b0's netlist, taken from
a0's routed netlist without its buffers, changed, and b0 was placed and routed again: -106.7 ps after
routing (run 110 had -136.6 ps on a netlist that differed only in those resized cells). The first ECO round
put hold buffers on eight port inputs of partition 2 within 5 ps of hold, the two reset chains and a port
buffer in front of five scan_en loads, and repaired 63 nets over a limit. In the flow b0 misses setup at SS
by 108.4 ps (TNS -28.79 ns), with hold +12.8 ps at SS and +0.3 ps at FF. Its routed netlist is EQUIVALENT
to the RTL; port buffers, Vt share (SLVT 20.6% of 141,574 cells), the routed floorplan, scan shift at both
levels and the four-state reset check pass, and ``make pin-compare`` passes at both levels.
``signoff run signoff/spb_top.toml -D rev=b0 --only placement,routing,slack,corners,parasitics,electrical
-j 5`` on run 116 (run 119, runs/signoff/spb_top-b0-partial.txt): setup fails at SS by 108.1 ps (723 of
48,923 ends, -26.02 ns in all). Its two worst ends are MAC port inputs of partition 2 (port_tlast[5],
-108.1 ps, and port_tvalid[4], -101.9 ps), on which the ECO had put two hold buffers each: the ECO's hold
step takes every such input within 5 ps of hold without looking at its setup, a weakness of this pass.
Past them the admission (room_class, -97.7 ps; the lone check, -96.6 ps) and the dequeue (-96.1 ps) set
the figure. Every other slack item passes, hold at FF by 1.9 ps. Placement, parasitics and corners pass, and so does routing
with no violation,
and electrical fails only on its port buffer item (796 ports, the known fault of the command).

Runs 115 and 118: sign-off's RTL checks on the RTL of commit 212abff
---------------------------------------------------------------------

``signoff run signoff/spb_top.toml --only lock,design,bench,coverage,mutants -j 4`` (run 115,
runs/signoff/spb_top-a0-rtl-run115.txt): the bench passes all 16 items, and 100% of all mutants (30 of
30) and of the control mutants (20 of 20) are caught. Coverage could not run: its compile had not ended
after 60 minutes beside three layout runs and the testbench's own compiles. ``signoff run signoff/spb_top.toml --only coverage -j 2`` alone (run 118,
runs/signoff/spb_top-a0-coverage-run118.txt) then passed in 62 minutes: 99.6% of lines (1,961 of 1,969) and
98.35% of branches (596 of 606), with no uncovered point in the uplink lane. A second coverage run with the
audit's five times the time-outs, started in case this one was stopped again, was stopped when it passed.
