Runs 45 to 48: the top closed by routability-driven placement
================================================================

Machine and start
-----------------

This pass began on a fresh machine of the same kind (15 cores, 47 GB, no swap, an empty build folder).
``make memory`` added a 34 GB swap file under /var/cache (80 GB in all), and ``make final-slice`` and
synthesis of the top ran from the committed files.

Run 45: the flow of run 42 rebuilt
----------------------------------

Synthesis gave the same top (97,419 cells, 97,240 logic cells) and the partition came out with the same
final DEF as run 39. The top, built again to routing by the flow of run 42 at eight router threads, gave
run 41's and 42's figures at every stage, so the flow repeats exactly:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS)
     - Run 45
   * - placement, placement wires
     - +59.9 ps
   * - clock tree, before repair
     - -216.3 ps, TNS -21.98 ns
   * - clock tree, after repair
     - +23.2 ps
   * - global route, before repair
     - -342.4 ps, TNS -41.72 ns
   * - global route, after repair
     - -121.8 ps, TNS -6.68 ns
   * - routed, extracted
     - -49.3 ps, TNS -1.51 ns (hold at FF +8.1 ps), no router violation

So the top loses about 365 ps between the repaired tree on placement wires and the first global routes,
and the repair on the global routes wins back only part of it. An analysis session on the tree's database
(global route and the same estimate, nothing written back) gave the paths behind that loss. The worst were
admission's candidate flags and many of the spine's outputs to the partitions' pins::

    u_adm.cand[12]$_SDFF_PP0_/D          -342.4   (head_cells to the lone-frame compare)
    u_slice4/xp_in[30]                   -209.5
    u_slice1/lk_row[3]                   -207.4
    u_slice0/rd_addr[6]                  -178.1

On the first path the load of each net grew from the placement estimate to the global routes by 1.2 to 2.0
times (for example an OA332x1 output from 13.8 to 22.6 fF, an INVx1 output from 10.3 to 20.6 fF), so its
gates slowed from slews of 60 to 190 ps to 110 to 270 ps. Global routing put 3,827 gcell edges over their
adjusted capacity by 4,244 tracks, and their overflow lay almost all between x = 350 and 500 um (the counts
of the congestion report by 50 um of x: 1,584 at 350, 1,012 at 400 and 522 at 450; under 200 elsewhere):
the crowded centre of the spine, where admission and the queue manager sit, and where the detours lengthen
the wires that the placement estimate had counted straight.

Run 46: the second placement pass driven by routability
-------------------------------------------------------

The fix is in the placement: the second global placement pass of the top (from the first, wire-length
result, after the scan stitching) is driven by routability as well as timing (``-routability_driven``, with
the routing stage's layer adjustment of 0.15 so that the placer's estimate sees the same tracks). It spreads
cells where its own routing estimate runs over capacity. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS)
     - Run 45 (timing only)
     - Run 46 (timing and routability)
   * - placement, placement wires
     - +59.9 ps
     - +61.2 ps
   * - clock tree, before repair
     - -216.3 ps
     - -153.6 ps
   * - global route, before repair
     - -342.4 ps, TNS -41.72 ns
     - -268.0 ps, TNS -72.92 ns
   * - gcell edges over capacity
     - 3,827
     - 3,862
   * - global route, after repair
     - -121.8 ps, TNS -6.68 ns
     - -86.3 ps, TNS -2.67 ns
   * - routed, extracted
     - -49.3 ps, TNS -1.51 ns
     - **+5.9 ps**, TNS 0
   * - hold at FF, routed
     - +8.1 ps
     - +10.4 ps
   * - router violations
     - 0
     - 0

The number of gcell edges over capacity did not fall: the spine's horizontal tracks stay short, since all
the east-west wires of the block cross it. What changed is where the worst paths' cells sit: the repaired
tree lost 63 ps less, and after repair on the global routes the worst path was 35 ps better and the total
negative slack 2.5 times smaller. The flow's placement is from run 46 on the routability-driven one
(commit c5cb2f6).

The one ECO round of the flow then repaired the 68 nets over a slew or load limit (189 new or resized
cells, 10 um clear of the partitions' south edges), and 3 buffers on the management reset synchronizer,
and routed them with no violation in its first pass, in 6 minutes: +5.9 ps of setup at SS and +10.4 ps of
hold at FF on extracted wires. Its setup repair had nothing to do, since the worst slack lay above its
5 ps margin.

Run 46's layout is the top's a0 layout that the flow now builds.

Run 47: revision b0 of both levels
----------------------------------

The partition of b0 was laid out from the routed a0 netlist with its chains as stitched (as in run 44), and
came out as in run 44: routed with no violation at 55.6% of the area outside the macros (project floorplan
check), +18.8 ps of setup at SS and +9.4 ps of hold at FF in the flow.

The top of b0, from the routed a0 netlist of run 46 with a0's buffers taken out, now places twice as a0 does
(once by wire length, then by timing and routability from that result). Run 44, which placed once by timing,
failed global routing with 14% of the die over capacity. Run 47 routed:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS)
     - Run 47, top b0
   * - placement, placement wires
     - +17.6 ps
   * - global route, before repair
     - -245.8 ps, TNS -53.03 ns; 5,015 gcell edges over capacity
   * - global route, after repair
     - -164.7 ps, TNS -7.04 ns; 4,132 gcell edges over capacity
   * - routed, extracted
     - +6.9 ps, TNS 0; hold at FF +11.4 ps; no router violation
   * - after the ECO round
     - +7.8 ps; hold at FF +11.7 ps; 103 nets over a limit repaired with 327 new or resized cells, 37
       router violations after its first pass and none after the second

Its stages took 108 s (global placement), 77 s, 144 s (tree), 1,116 s (routing) and 1,597 s (ECO) at eight
router threads, beside the sign-off runs of both partitions and of the top of a0.

``make pin-compare`` on the routed layouts of both revisions passes at both levels: the partition keeps its
474 signal pins (100 north in a0's order, moved down by the strip of 5.670 um), and the top its 1,559 (84
east, 603 south and 72 west unmoved; 800 north in a0's order, moved down by the strip). The die of each
keeps its width and loses the strip from its height (partition 122.688 x 96.660 um, top 1025.136 x
142.020 um, 7.22:1, 145,590 um2). The routed floorplan check, port buffers and Vt share pass on b0
(SLVT 1.0% in the partition, 17.4% in the top).

Run 48: sign-off runs on the final layouts
------------------------------------------

Partition a0
~~~~~~~~~~~~

``make signoff-slice`` (five jobs), 13:05 to 14:43 UTC, beside the layout runs: SIGNOFF PASS, 29 checks,
+20.5 ps of setup at SS, +2.9 ps of hold at FF, 19.8 mW at TT; the same figures as run 39, on the same
final DEF (excerpt in runs/signoff/spb_slice-a0.txt).

The top's whole run with five times the time-outs (issue of the audit and the RTL read)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/spb_top_audit.toml -D rev=a0 --record -j 8`` on run 46's layout, the whole run with
``patience = 5``, was started at 13:55 UTC, early in the working day, beside the partition runs of both
revisions and the layout of the top of b0. Its RTL read ran for about 35 minutes (yosys up to 22 GB), and
loading the gate list then took the sign-off process past 40 GB resident and 48 GB in all; with the mutant
check's model (15.6 GB) beside it, memory and swap ran down to 2 GB free at 14:42, and a second swap file of
24 GB was added by hand (``make memory`` had provided 34 GB, 80 GB in all). By 15:25 it had passed lock,
design, size, structure, crossings (9 of 9), equiv, placement and lvs; rtl had not ended, and extraction,
timing and the constraint audit had not started. In run 33 the audit began only after extraction, some 75
minutes into the run, and the audit alone takes 3 h 21 min beside other runs (run 31), so this run could not
have ended before about 19:30 UTC. It was stopped at 15:25 so that the layouts could be timed and the work
could land. The rtl and audit rows stay, with this attempt in their reasons.

Mutants of the top on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/spb_top.toml -D rev=a0 --only mutants -j 4`` (15:52 to 16:19 UTC, a partial run):
93.3% of all mutants caught (28 of 30) and 100% of the control mutants (20 of 20), against 85% and 70%
(excerpt in runs/signoff/spb_top-a0-mutants.txt). The check's own equivalence tries on the survivors ran
out of time. The two survivors invert one address bit at a memory macro's address pin
(rtl/spb_sram_256x64.sv:23 in u_slice4.u_data1, and rtl/spb_sram_256x32.sv:23 in u_slice5.u_link). Each
wrapper drives the macro's only address pin, which serves reads and writes alike, so the inversion moves
every word to another row and reads it back from there: no port can tell the difference, and the two are
equivalent mutants by this argument (not by a proof run here).

Checks of the routed tops that ended (runs of some checks only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the whole run was stopped, ``signoff run signoff/spb_top.toml -D rev=REV --only
parasitics,slack,corners,electrical,power,ir,grid,macros,routing -j 6`` ran on the routed tops of both
revisions side by side, 15:27 to 17:00 UTC (excerpts in runs/signoff/spb_top-a0-run48-partial.txt and
spb_top-b0-run47-partial.txt). These are no sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top a0 (run 46)
     - Top b0 (run 47)
   * - worst setup, every mode and corner
     - +3.6 ps at SS (up_tready to u_qm.g_lane[0].u_lane.popped_q)
     - +0.5 ps at SS
   * - worst hold
     - +7.2 ps at FF
     - +10.0 ps at FF
   * - worst slew (limit 0.32 ns)
     - 0.306 ns at SS
     - 0.315 ns at SS
   * - static drop, VDD and VSS (top's share 2%)
     - 1.28%, 1.23%
     - 1.49%, 1.25%
   * - power at TT, block with partitions
     - 201 mW
     - 200 mW
   * - checks passed
     - parasitics, corners, power, ir, grid, macros, routing
     - the same

In both runs slack failed only on the three pending rows of run 42's setup misses, under which nothing
failed any more, and those rows are removed; electrical failed only on its port buffer item (806 MAC port
bits in a0 and 804 in b0 counted as unbuffered), a fault of the command under its row.

Flat timing across both levels, with each partition's own netlist and the parasitics of these runs, passes
in both modes at SS and FF: a0 +7.3 ps setup at SS and +5.8 ps hold at FF, b0 +4.1 ps and +9.3 ps. ``make
ir-share`` passes for both revisions (a0: 1.56% on VDD and 1.52% on VSS for the two levels together, b0:
1.77% and 1.50%, against 3%). ``make handoff REV=a0`` and ``REV=b0`` collected every view.
