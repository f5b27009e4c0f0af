Runs 120 to 144: useful skew in the top's ECO, b0's MAC input hold, the testbench's compile time
==================================================================================================

Every run below ran on a machine of the same kind as runs 98 to 119 (15 cores, 47 GB), beside other runs,
on 2026-12-26.

The testbench's compile time
----------------------------

Continuous integration failed on commit deb921f after 6,342 s: sign-off's coverage check stopped its compile
at the 60-minute time-out, while the bench and mutant checks compiled beside it. The bench's C++ held one
function of 780,000 lines, the bench's main process with every task inlined and every loop of constant
bounds unrolled; the class threshold search of the admission runs alone gave 2,112 copies of its body.
Commit 13d097c puts ``/*verilator unroll_disable*/`` on each of the bench's 186 loops.

.. list-table::
   :header-rows: 1

   * - Build (the coverage compile's command line, 8 jobs, idle machine)
     - Largest C++ file
     - Compile
   * - bench of commit deb921f
     - 54 MB
     - over 60 minutes at 2 jobs beside layout runs (run 115); 62 minutes alone at 2 jobs (run 118)
   * - the class threshold search kept as a loop
     - 16.3 MB
     - 562 s
   * - every loop kept as a loop (commit 13d097c)
     - 8.4 MB
     - 227 s

The testbench's own 24 runs pass on commit 13d097c, and the log of every run is the same as before the
change but for the build logs. Run 128 is the first step of ``make ci``'s bench-check on that commit,
``signoff run signoff/spb_top.toml --only lock,design,bench,coverage,mutants -j 12``
(runs/signoff/spb_top-a0-rtl-run128.txt): lock, design, bench (16 of 16), coverage (99.594% of lines,
98.35% of branches, as in run 118) and mutants (100% of all, 30 of 30, and of the control mutants, 20 of
20) pass, in 849 s for the whole. Run 129 is its second step, the partition's (``-j 6``), which passed as
well: bench 11 of 11, coverage 100% of lines and branches by the partition's own bench, and mutants.

Useful skew in the top's ECO
----------------------------

On run 114's routed a0 (timed by a script of this pass on the ECO's extracted wires, not sign-off) 324
registers ended the failing paths. 245 of them launched paths with more slack than they missed by, with
20 to 45 ps of hold at FF into them; the worst, u_adm.credit_class[4][11] (-54.3 ps), launched paths
with 98.9 ps to spare. Other registers, such as u_adm.credit_pool[2] (paths out -37.1 ps, paths in +326.1
ps), miss only on what they launch. Commit 3af327a makes each ECO round move the clocks of such registers
(flow/spb_top_skew.tcl): later by a chain of BUFx2 in front of the clock pin, or earlier by moving the pin
up to the net that feeds its leaf buffer. Registers are taken worst path first, each with the choice that
leaves the least of its worst path in and out highest, read with the choices made for the other ends, so that
by the step's stage delays no path falls below the slack that either of its registers had; the real delays
differ by a few ps. A later clock must leave hold at the D pin,
an earlier one at the D pins it launches to; the scan inputs then get hold buffers.

Trials on run 114's database (an ECO round of their own from 8_eco2.odb with its extracted wires; flow
timing at SS and FF on the round's extraction):

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Setup at SS (ps, TNS ns)
     - Hold (ps, SS and FF)
   * - 114
     - none
     - -54.3, -5.85
     - +20.1, +12.2
   * - 120
     - later clocks only, one chain shared by the chosen registers of a leaf net; stages taken as 27 ps at
       SS and 11 ps at FF; hold judged at every input
     - -51.4, -1.47
     - -20.2, -12.7, all at scan inputs
   * - 121
     - as 120, hold judged at D, scan inputs mended by buffers (60), stages taken as 50 ps
     - -54.9, -1.82
     - +10.6, +8.2
   * - 122
     - as 121, and earlier clocks a tree level up (64 registers)
     - -56.1, -1.59
     - +12.8, +8.5
   * - 123
     - as 122, a chain of its own for each register, up to four stages of 25 to 29 ps
     - -35.5, -1.14
     - +5.6, +4.2
   * - 124
     - run 123's result as input: a second round
     - -29.7, -0.59
     - +5.3, +4.2

In run 120 a stage that drove five to eight clock pins took about 50 ps at SS on the extracted wires,
twice what was assumed, which broke hold at the scan inputs of the registers it delayed. In runs 121 and
122 the stages were taken at 50 ps, so a register could only take a whole 50 ps or nothing, and the worst
paths stayed. With a chain of its own each stage drives one clock pin (about 27 ps at SS), and the worst
path moved from -54.3 to -35.5 ps in one round and -29.7 ps in two.

What bounds it: u_adm.drop_charged[1] misses on its paths in (-27.1 ps) and out (-54.3 ps), and the class
credits it feeds launch back into the decisions that drive it. Around such a loop of registers skew can
only share the loop's slack out, so its mean is the best skew can reach. The step now keeps 15 ps of hold
where it moves a clock, since sign-off read hold at FF up to 7 ps below the flow on run 114. The ECO's
setup repair is off, since skew leaves setup within its reach and its repair lost ground before (runs 42
and 107), and a third round is run.

Runs 125 and 130: the top of a0 with the three rounds
-----------------------------------------------------

``make final-top REV=a0`` at commit 3af327a (run 125). The partition's stages ran again, since the
partition's settings file changed for b0 (below), and gave a0's partition byte for byte as before, so the
top started again from run 114's routed database (7_route.odb) at the first ECO round. It reached -35.0,
-30.7 and -29.0 ps after the three rounds (TNS -0.55 ns), with hold +4.2 ps at SS and +10.5 ps at FF, but
the skew had moved six port registers: three lanes' popped_q (later) and three lanes' read_hot_q
(a level earlier). Their port budgets count from the mean clock arrival, and sign-off's audit
holds a port register's clock within 50 ps of it, so lane 1's up_tdata[88] missed its output budget by
18.1 ps. The sign-off runs started on it were stopped, and the step now leaves every register that a port
reaches, or that reaches a port, through logic as it is.

Run 130 is ``make final-top REV=a0`` with that, from the same routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Setup at SS (ps, TNS ns)
     - Hold (ps, SS and FF)
   * - 1
     - the reset chains and scan_en's port buffer as in run 114, 261 nets over a limit; skew (16 port
       registers left): 96 registers one stage later, 70 two, 32 three, 99 four, 49 a tree level earlier
       (728 buffers), 306 buffers in front of 341 scan inputs; 1,828 new or resized cells, no router
       violation
     - -43.3, -1.07
     - +9.7, +11.3
   * - 2
     - 10 nets over a limit; skew on 71 more registers (175 buffers, 6 pins moved up), 76 scan input buffers
     - -28.4, -0.59
     - +9.3, +11.1
   * - 3
     - 1 net over a limit; skew on 13 more registers (22 buffers, 5 pins moved up), 18 scan input buffers
     - -28.4, -0.50
     - +10.8, +11.1

Its routed netlist is EQUIVALENT to the RTL (``make equiv-routed-top``); port buffers, Vt share (SLVT 22.9%),
the routed floorplan, scan shift at both levels, the four-state reset check and the clock report pass.
Sign-off's checks on it (run 131, ``--only placement,routing,slack,corners,parasitics,electrical -j 4``,
runs/signoff/spb_top-a0-partial-run131.txt): setup at SS fails by 23.4 ps, 35 of 48,923 ends, -0.344 ns
in all (run 117 on run 114: -54.4 ps, 287 ends, -4.38 ns). The worst ends are the rooms and class credits
(u_adm.judge_share_total[2] to u_adm.room_class[7][0]; u_adm.drop_charged[3] to u_adm.credit_class[5][9],
-21.0 ps; u_adm.credit_class[0][8] to u_adm.drop_charged[1], -20.9 ps) and the write address into
partition 0 (u_qm.write_addr_q[1], -18.5 ps). Every other slack item passes: output budgets (+81.7 ps at
SS), hold at every corner (worst +6.1 ps at SS, at a scan input; +6.9 ps at FF, scan_in[31] into
partition 7), and the core reset's removal in scan shift (+5.5 ps at FF). Placement, routing, parasitics and
corners pass, and electrical fails only on its port buffer item (806 ports, the known fault of the command).

Run 135: setup repair after the skew rounds
-------------------------------------------

A trial round on run 130's database with setup repair alone (the ECO's repair_timing with pins and gates
as they are, to 5 ps of margin) took setup at SS from -28.4 to -15.4 ps and TNS from -0.50 to -0.20 ns,
with hold +5.3 ps at SS and +9.0 ps at FF, and no router violation. Commit b755858 made it a fourth round
(run 136, ``make final-top REV=a0``: rounds 1 to 3 as in run 130, to the picosecond, and -15.4 ps after the
fourth). Sign-off's checks on run 136 (run 137, as run 131; runs/signoff/spb_top-a0-partial-run137.txt)
read it worse: setup at SS -39.6 ps (18 ends, -0.232 ns), worst u_qm.write_addr_q[2] to u_slice0/wr_addr[2]
on the repair's new buffers, against -23.4 ps on run 130, and electrical found three pins over the 320 ps
slew limit in scan shift (rebuffer7899/A at 347.6 ps at SS), on buffers that the repair had put in and no
later round looked at. Commit 4a5c9b7 takes the fourth round out again, so ``make final-top`` builds run
130's layout.

b0: its partition's MAC input hold, and its top
-----------------------------------------------

In run 116 the ECO put two hold buffers on each of eight MAC inputs of b0's partition 2, which were within
5 ps of hold at FF (-0.5 ps at worst). b0 has no north strip, so the nearest row lies south of the
partition, and the nets ran about 220 um down the partition and back: sign-off read port_tlast[5] and
port_tvalid[4] at -108.1 and -101.9 ps of setup (run 119), where the flow had read +114.7 and +100.0 ps
before the buffers. Commit edd0b2f gives b0's partition 60 ps of hold margin on its MAC inputs in place of
40 (run 126, ``make final-slice REV=b0``): its routed setup at SS is +5.5 ps and hold at FF +13.0 ps in the
flow, and a0's partition, whose settings did not change, came out byte for byte as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Top of b0
     - Routed (ps, TNS ns)
     - After the ECO rounds (ps, TNS ns)
   * - 127
     - ``make final-top REV=b0`` from run 125's a0; its own three rounds left port registers alone
     - -106.4, -27.90
     - -93.2, -89.2, -72.8 (TNS -8.75), hold +7.8 ps at SS and +5.1 ps at FF; no MAC input within 5 ps of
       hold at FF, so no hold buffer
   * - 133
     - from run 130's a0, whose netlist differs from run 125's only in the ECO's buffers (which b0 takes
       out) and the order of pins on some nets
     - -90.6, -12.15
     - -79.3 after the first round; stopped, when the fourth round came in
   * - 138
     - from run 136's a0 (four rounds)
     - -170.6, -55.04
     - stopped after routing, when the fourth round went out again
   * - 141
     - from run 140's a0 (run 130's layout, rebuilt byte for byte), as run 133 to the picosecond
     - -90.6, -12.15
     - -79.3, -79.3, -79.3 (TNS -4.49, -3.49, -2.99), hold +12.4 ps at SS and +7.0 ps at FF
   * - 143
     - as 141, with the core reset synchronizer held to a 20 um square under its pin (commit 1ff19ea)
     - -116.6, -28.76
     - -98.6, -84.1, -70.2 (TNS -11.11, -8.10, -7.66), hold +6.3 ps at SS and +1.7 ps at FF

Run 127 was built from a0's run 125, which the committed flow no longer makes. In it 214 up_tdata and 31
up_tkeep bits missed their output budget by up to 49 ps, as they did before the ECO (-54.0 ps after
routing): the lanes' registers were clocked about 135 ps after the register that the budget counts from,
and the skew step leaves port registers alone.

Sign-off's checks on run 141 (run 142, runs/signoff/spb_top-b0-partial-run142.txt): setup at SS fails by
69.5 ps (147 ends, -2.88 ns), worst u_qm.u_dequeue.cand_class[1] to cand_class[0], whose registers reach
the uplink's ports and so keep their clocks, and recovery fails at the core reset synchronizer by 49.1 ps:
b0's placement had put it at x = 115 um, 400 um west of rst_core_n at the centre of the south edge, and
the port's path to it ran through about 30 buffers. Hold passes at every corner (+5.5 ps at FF).
Placement, routing, parasitics and corners pass, and electrical fails only on its port buffer item.
Commit 1ff19ea holds the synchronizer's cells to a 20 um square under the pin in b0's global placement;
in run 143 its recovery path takes 48.8 ps before the ECO's delay chain. Run 143 was built in a work
tree from the same commit and the same inputs (a0's run 140, b0's partition of run 126), and its stage
folder was copied into the build; its routed netlist is EQUIVALENT to the RTL, port buffers, Vt share (SLVT
21.1% of 140,997 cells), the routed floorplan, ``make pin-compare``, scan shift at both levels and the
four-state reset check pass.

Sign-off's checks on run 143 (run 144, runs/signoff/spb_top-b0-partial-run144.txt): setup at SS fails by
63.4 ps (240 ends, -4.62 ns), worst u_adm.room_class[6][0] to u_adm.drop_charged[15]; recovery passes
(+818.9 ps); hold fails by 0.8 ps at SS and TT and 0.7 ps at FF, one end each, at scan inputs of
u_adm.u_prefix.ahead_class[88] and [84]; and the core reset's removal in scan shift fails by 13.9 ps at TT
and 19.9 ps at FF, since the port's path to the synchronizer is now short and the ECO's chain of six buffers
was sized on a0's. Placement, routing, parasitics and corners pass, and electrical fails only on its port
buffer item (804 ports).

Runs 132 and 134: the constraint audit and the RTL check, tried again
---------------------------------------------------------------------

``signoff run signoff/spb_top_audit.toml -D rev=a0 --only clocks,sdc,constrained,exceptions -j 2`` on run
130's layout (run 132, runs/signoff/spb_top-a0-audit-run132.txt) passed all four checks in 2 h 38 min
beside the other runs: the 3,586 port registers' clocks lie within 19.1 ps of the mean arrival at SS (26.5
ps at FF) against 50 ps, the clock pins' slew is at most 40.2 ps at TT, and 17 exceptions all have reasons
and match paths. In a whole run the audit still meets the default time-out, so its pending rows stay.

``signoff run signoff/spb_top_audit.toml -D rev=a0 --only rtl -j 1`` (run 134) was stopped after 33
minutes, still reading the RTL, at 37.5 GB resident: with the layout and sign-off runs beside it the
machine was 19 GB into swap. The row stays as it was.

Run 145: grid, macros, lvs, power and ir on a0
----------------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only macros,grid,lvs,power,ir -j 4`` on run 130's
layout (runs/signoff/spb_top-a0-phys-run145.txt): grid, macros, lvs, power (46.5 mW for the top's own cells
at TT, the partitions counted only at what their Liberty states) and ir (0.70% on VDD, 0.78% on VSS, static)
pass.

What is open
------------

- Setup at SS in both revisions: a0 -23.4 ps in sign-off's timing (run 131), b0 -63.4 ps (run 144). The
  admission's rooms, class credits and decisions' drop flags form loops of registers that skew can only
  share slack around; closing them needs less logic between those registers, or a structure whose loops
  have more than one cycle, which the interface description's cycle timing of the admission does not allow
  as it stands. Setup repair after the skew rounds gained in the flow and lost in sign-off (runs 135 to
  137).
- b0's dequeue registers (u_qm.u_dequeue.cand_class) reach the uplink's ports through logic, so the skew
  step leaves them, and they set b0's worst path in run 142.
- Not run on the present layouts: drc at the top in either revision; grid, macros, lvs, power and ir on b0
  (on a0 they pass, run 145); the constraint audit on b0; and any whole sign-off run.
- b0 misses hold by under 1 ps at two scan inputs and the core reset's removal in scan shift by 19.9 ps at
  FF (run 144): with its synchronizer beside its pin, the ECO's six-buffer chain on rst_core_n is too short
  for b0. The two scan inputs belong to registers that the skew step delayed and then mended; the step
  judges their hold on the new buffers' pins before their wires are routed.
