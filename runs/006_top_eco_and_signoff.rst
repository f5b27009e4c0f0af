Top ECO rounds, slew repair trials and the whole sign-off of both levels
========================================================================

Runs 22 to 24 rebuilt both levels of a0 from the committed files in an empty build folder, mended the
shift-mode removal miss of run 21 by a scripted ECO on the routed top, tried two ways of repairing the nets
over the slew limit, and ran the whole sign-off of each level. Layout figures are the flow's own, at SS and
FF on extracted wires with the port budgets counted from the extracted tree; sign-off figures are the
command's.

Partition (run 22)
------------------

Synthesis and layout of the partition took 85 s from an empty build folder (eight router threads), and gave
the layout of run 19 again. Its whole sign-off run (six jobs, 3,217 s, with --record) passed: SIGNOFF PASS,
27 checks, setup +14.6 ps at SS, hold +9.9 ps, 20.0 mW at TT, the same figures as run 19. Excerpt in
runs/signoff/spb_slice-a0.txt.

Top ECO rounds (run 23)
-----------------------

The top's layout of run 21 came back unchanged up to routing (routed +2.5 ps of setup at SS, +15.2 ps of
hold at FF, no router violation). Two misses of run 21's sign-off were left to mend on it: the removal of
rst_mgmt_n at the management reset synchronizer in scan shift, and the slew of the scan enable's tree and
of some long nets.

The ECO is now two steps a round. The finding step times the routed database on extracted wires and writes
the edits and the parasitics; the round reads the routed database afresh, makes the edits and routes what
changed. Extraction re-encodes the wires and drops the router's patches, so a database saved after it
would lose them: the ECO of run 21 had saved its database that way. Two rounds are in the flow, the second
for what the first leaves over a limit.

The first trial repaired the 173 nets that had 395 pins over a slew or load limit on extracted wires, with
every other net held. repair_design added 380 buffers and resized 148 cells, and the router then stopped
with 41 violations, all under the partitions' south edges (x = 320 to 352 um and near 440 um, y = 32 to
43 um), where the spine's top rows meet the partitions' pins. Routing the 64 nets they touched again from
new wires left 48, and the run was stopped. Its result on extracted wires had left 7 pins over the slew
limit, all on two-pin nets of 130 to 190 um that run round the crowded rows.

The round that stands adds three BUFx2 in front of the two reset pins of u_mgmt_reset_sync and repairs no
limit. It routed with no violation, and the flow's shift-mode timing of the result reads, against run 21::

    removal at u_mgmt_reset_sync, shift     SS       FF
    run 21 (sign-off)                      -29.6    -19.7 ps
    run 23 (flow, extracted)               +43.4    +15.4 ps

The three buffers give 37 ps at FF (13.1, 10.7 and 13.1 ps). In the functional mode the reset is
asynchronous and its recovery has 3.2 ns; the functional figures stayed at +2.5 ps setup and +15.2 ps hold.

Slew repair at global route (run 24)
------------------------------------

Run 24 repaired slew and load in the routing stage, on the global routes, before timing repair, on the
selected nets alone with scan_en and test_mode live. Placement and the tree were run 23's.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets repaired
     - Global route, repaired
     - Routed SS setup
     - Routed FF hold
     - Pins over a limit, routed
   * - 23
     - none
     - -50.6 ps
     - +2.5 ps
     - +15.2 ps
     - 395 on 173 nets
   * - 24a (repair after timing repair)
     - 42 over the limit
     - -174.0 ps
     - stopped
     - stopped
     - stopped
   * - 24a
     - 61 over the limit, 20% margin
     - -74.6 ps
     - +10.8 ps
     - +15.8 ps
     - 130 on 126 nets
   * - 24b
     - 903 within 30% of it, 30% margin
     - -110.8 ps
     - -31.9 ps (TNS -82 ps)
     - +14.9 ps
     - 77 on 46 nets

Repairing the limits after timing repair cost 120 ps of setup that nothing repaired again; before it, the
timing repair recovers most of it. Run 24a routed clean with better setup than run 23 and a third of its
slew misses; run 24b halved those again but missed setup. The pins still over the limit in both are on
long nets between the lanes and in the admission unit, whose global routes read well under the limit and
whose routed wires run round the crowded rows. The repair is in the flow, off: the whole sign-off ran on
run 23's layout, and run 24a's layout was not signed off.

Flat timing
-----------

The 205 full-adder outputs (FAx1 SN and CON) that flat timing found without parasitics in run 21 drive
nothing: 187 have no net in the netlist and 18 drive a net with no load, so extraction has no wire for
them. The check now counts them apart and fails only on an output that drives a load and has no
parasitics. With one loaded partition net (*477, a scan flop's QN) taken out of the partition's parasitics
file it fails, on 8 outputs, one in each partition; with the whole file it passes (the flow's parasitics
of the top, functional mode, SS: +2.5 ps setup, +23.3 ps hold).

Sign-off of the top (run 23)
----------------------------

The whole run (three jobs, --record) on run 23's layout began at 12:46 UTC. Its timing reports read, in ns
(worst of each report)::

    func   SS  setup 0.0080   hold 0.0274
    func   TT  setup 0.1242   hold 0.0228
    func   FF  setup 0.1797   hold 0.0114
    shift  SS  setup 6.0149   hold 0.0274
    shift  TT  setup 6.4236   hold 0.0179
    shift  FF  setup 6.6585   hold 0.0114

The shift-mode removal miss of run 21 is gone. The slack check passed every timing item and failed only on
the pending row of that miss, which the run read at its start ("nothing fails under the pending row"); the
row is removed. At 16:51 UTC the run had passed 17 checks, left size and electrical open and failed slack only on a stale pending row by 16:51 UTC, and had not ended: DRC, rtl, mutants, clocks and the constraint checks were still running. DRC alone, at ten jobs, passed (3 of 3 items, on the 304 windows that the check draws).

The checks that the run had not ended by the time of this record are named in the README's Status. DRC
splits the top's GDS into 304 windows and ran about 1.25 windows a minute beside the other checks, so a
second run with DRC alone at ten jobs was started at 16:01 UTC (build/signoff/spb_top-a0-drc).

On run 24a's layout, a run of the slack and electrical checks alone (one job) read 54 pins over the slew
limit at SS (worst remap37561/B 0.458 ns), 18 at TT and 15 at FF, one pin 0.07 fF over its capacitance
limit, and +11.4 ps of setup and +12.7 ps of hold; excerpt in runs/signoff/spb_top-a0-run24a.txt.

The project's checks on the routed layouts of runs 22 and 23 (excerpts in runs/checks-a0.txt): scan shift
through all 4 chains of the partition and all 41 of the top, four-state reset (0 unknown control samples),
SLVT share 1.2% and 14.6%, clock report at three corners for both levels, and flat timing of the top with
every partition's netlist and the sign-off runs' parasitics (+16.8 ps setup and +24.2 ps hold at SS, +9.6 ps
hold at FF, both modes) pass. The routed floorplan check fails on the partition's utilization (54.3%
against 50% +- 3).
