Closing the top's placement
===========================

Runs 4 to 9 placed the top on the RTL after the queue manager's timing pass, with the partition placed from
its own netlist of the same commit. Each run went from floorplan to detailed placement and was judged at SS
with placement parasitics and ideal clocks against the goal of -50 ps.

Run 4 (-74.8 ps) was limited by the scheduler's candidate loop (u_qm.strict_q to u_qm.u_dequeue.cand_class)
and by admission sums. Aiming setup repair 40 ps further took run 5 to -56.4 ps, and the worst paths became
up_tready into the 600 output registers of the uplink lanes, which the timing pass had put beside the pins::

    Startpoint: up_tready (input port clocked by clk_core)
    Endpoint: u_qm.g_lane[2].u_lane.out_data[70]$_SDFFE_PP0P_
                             -56.4   slack (VIOLATED)

That is the hazard of review finding DR-13. The lanes were rewritten as the plan intends: up_tready moves only a
read pointer, a count and a valid flag in each lane, and the data leave through a multiplexer from the
lane's store. Run 6 then missed on the multiplexer's side (-64.2 ps), because the placer had put lane 1's
pointers 115 um from its pins, pulled towards up_tready at the centre::

    Startpoint: u_qm.g_lane[1].u_lane.read_hot[0]$_SDFFE_PP1P_
    Endpoint: up_tdata[124] (output port clocked by clk_core)
       ... OA332x1, NAND2x1, then four BUFx3 repeaters
                     -550.0  420.0   output external delay
                             484.2   data arrival time
                             -64.2   slack (VIOLATED)

Packing each lane's pins over 36 um under the middle of its partition alone made it worse (run 7, -82.2 ps),
since the lane's cells stayed near the centre. Run 8 holds every cell of lane k to a 36 x 14 um region on the
south edge over its pins, and the top meets setup with 14.1 ps to spare and no failing endpoint. The worst
paths are now admission's room and credit updates::

    Startpoint: u_adm.desc_unused[4][3]$_DFF_P_
    Endpoint: u_adm.unused_class_q[3][7]$_SDFF_PP0_
                              14.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - 4
     - queue manager timing pass
     - -74.8
     - -2.36
   * - 5
     - setup repair aims 40 ps further
     - -56.4
     - -1.55
   * - 6
     - up_tready reaches only the lanes' pointers
     - -64.2
     - -1.20
   * - 7
     - lane pins packed under each partition
     - -82.2
     - -2.08
   * - 8
     - each lane held to a region over its pins
     - +14.1
     - 0

In run 8 the top has 95,592 cells (21,630 flops), its SLVT share is 12.6%, the widest channel between
partitions is 4.99 um, and every one of its 21,624 scan flops is on one of nine spine chains that never mix
clocks. The partition of the same commit (run 9) meets setup with 93.6 ps to spare at 49.4% utilization.

Not checked in these runs: hold (no clock tree yet), routing, and the b0 revision, which was last placed on
the netlist of run 3.
