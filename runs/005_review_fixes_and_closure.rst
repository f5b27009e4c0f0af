Review fixes, top placement and hold at the MAC ports
=====================================================

Runs 13 to 21 took both levels of a0 through the RTL of the second review's fixes (DR-16 to DR-20), the
registered configuration bus and the lane counts prepared ahead of up_tready, to routed layouts that the
whole sign-off could take. Every figure below is from the flow's own reports at SS and FF, on extracted
wires for routed stages, with the port budgets counted from the extracted tree.

Partition
---------

The first routed partition failed sign-off's electrical check on the scan enable: an INVx1 left by
placement drove 16 buffers and scan flops at 485 ps of slew at SS against 320 ps. Case analysis holds
scan_en at 0, which hides the net from repair, and its routed slew came out 50% above the placement
estimate. Run 13 repairs it on the global routes with the case analysis lifted and a 20% slew margin, and
electrical then passed (13 of 13 items).

Run 20 of the top read hold from a MAC port into its partition at -5.1 ps at FF (below), so run 19 gives
the partition's MAC inputs 20 ps more hold margin in its own repair. The budget in its constraints and
timing views is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SS setup WNS
     - SS hold WNS
     - FF hold WNS
   * - 13
     - scan_en repaired on global routes
     - +8.1 ps
     - +38.7 ps
     - +12.5 ps
   * - 19
     - MAC inputs 20 ps more hold margin
     - +15.4 ps
     - +27.4 ps
     - +9.5 ps

Top placement
-------------

The spine is 43.2 um high and its 95,000 cells span more than 500 um of it at the placement density of
0.65, so where the placer puts each unit decides the longest wires. On the review-fix netlist the stock
order (global placement by wire length, chains stitched, then an incremental timing-driven pass) left the
scheduler's strict flags 330 um from the dequeue and missed by 350 ps at placement (run 14)::

    Startpoint: u_qm.strict_q[6]$_SDFF_PP0_
    Endpoint: u_qm.u_dequeue.cand_class[2]$_SDFFE_PP0P_
       ... 10 repeaters, 600 ps of wire
                            -350.0   slack (VIOLATED)

A timing-driven first pass placed that netlist at +29.4 ps (run 15), but on the next netlist it crowded the
admission sums near x = 350 um: 11% of the die asked for more tracks than detailed routing can fill, and
the router still had 4,900 violations after five iterations (run 16, stopped). Run 17 compared four
placements of the final netlist up to global route:

.. list-table::
   :header-rows: 1

   * - First pass
     - Density
     - Placement WNS
     - Global route WNS (ideal clocks)
     - Crowding at global route
   * - timing-driven
     - 0.65
     - -115.5 ps
     - -314 ps
     - 11% of the die over, up to 132%
   * - timing- and routability-driven
     - 0.65
     - -115.5 ps
     - -314 ps
     - the same
   * - by wire length
     - 0.65
     - +41.6 ps
     - -201 ps
     - none reported
   * - timing-driven
     - 0.55
     - -22.9 ps
     - -247 ps
     - 10% of the die over, up to 130%

The stock order stays. Placement is sensitive to small changes of the netlist and of the partition's
views, so each run's placement figure is given with it.

Top routing and hold
--------------------

Run 18 routed with no violation and met setup at SS (+10.7 ps), but two MAC inputs missed hold at FF
(-5.1 ps on port_tlast[1] into u_slice0). The MAC ports reach their partition's pins with no top-level
cell, so routing repair leaves them alone. A hold ECO (run 19) put two buffers in front of the 11 partition
inputs within 10 ps of hold. Each such net then runs down M7 over its partition to the spine and back, next
to its neighbour, and the ECO's detailed route stalled at about 215 shorts on M7. The fix went into the
partition instead (run 19 above), and the ECO stage stays in the flow for inputs within 10 ps of hold. It
found none in run 20.

Run 20 met hold at both corners but missed setup by 17.3 ps at SS on four endpoints, all from up_tready
into the far lanes' counts::

    Startpoint: up_tready (input port clocked by clk_core)
    Endpoint: u_qm.g_lane[2].u_lane.stored[2]$_SDFFE_PP0P_
                 671.3  671.3   clock network delay (propagated)
                 500.0 1171.3 v input external delay
       ... four repeaters, then six gates after the pop
                 592.5 1592.5   clock network delay (propagated)
                            -17.3   slack (VIOLATED)

The budget of up_tready counts from the mean clock arrival (671 ps), and the tree reaches the lanes' counts
80 ps before it. Run 21 clocks the counts and valid flags of every lane two buffers later. The read pointers
keep their clock, since they also drive up_tdata.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree, repaired
     - Global route, repaired
     - Routed SS setup
     - Routed FF hold
   * - 18
     - +41.6 ps
     - 0.0 ps
     - not kept
     - +10.7 ps
     - -5.1 ps
   * - 20
     - +8.7 ps
     - -36.6 ps
     - -36.1 ps
     - -17.3 ps (TNS -25 ps)
     - +11.5 ps
   * - 21
     - +8.7 ps
     - +15.4 ps
     - -50.6 ps
     - +2.5 ps
     - +15.2 ps

Run 21 routed with no violation and no antenna fault, and the ECO stage found no MAC input within 10 ps of
hold. Its clock-tree and routing figures moved from run 20's by more than the lanes alone explain, because
the repairs started from a different tree; placement was the same.

Sign-off
--------

The partition's whole run passed (SIGNOFF PASS, 27 checks): setup +14.6 ps at SS, hold +9.9 ps, static drop
0.28%, 20.0 mW at TT. An earlier whole run of the same layout failed only on the stale pending row of its
gate-level check and on figures not yet recorded; the row was removed and the run repeated with --record.

The top's whole run (three jobs) had passed lock, design, structure, equivalence, LVS, placement, grid,
bench, macros, coverage, parasitics, corners and power when this record was written, and was still
running. Electrical failed on the scan enable's tree (226 pins over the 0.32 ns slew limit at SS, worst
0.553 ns at a clock gate's SE pin), which the top's routing stage does not repair with the case analysis
lifted, as the partition's now does, and on one pin 0.2 fF over its capacitance limit. Slack passed 42 of
45 items and failed only the shift-mode removal below. It failed crossings on
one unlisted path, from the retimed management reset to the crossing's first retiming flop, which is the
chain that DR-19 asked for; with that entry a crossings run on the same layout passes 9 of 9 items. Its
timing reports read, in ns::

    func SS   setup  0.0080   hold 0.0274
    func FF   setup  0.1797   hold 0.0114
    shift SS  hold  -0.0296   rst_mgmt_n removal at u_mgmt_reset_sync

Flat timing (make flat-timing, both netlists with the sign-off runs' SPEF) agrees in the functional mode
(+16.8 ps setup and +24.2 ps hold at SS, +9.6 ps hold at FF) and shows the same shift-mode removal miss
(-29.7 ps at SS, -19.7 ps at FF). It fails all four runs because 205 full-adder outputs stay without
parasitics although the SPEF holds their nets; the cause was not found.

A clean checkout of commit 9b35598 rebuilt both levels to the same DEF and netlist: 104 s for the
partition and 1,307 s for the top, synthesis included, beside the two sign-off runs.
