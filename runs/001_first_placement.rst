First placement of both levels
==============================

The partition was placed from its first synthesized netlist (10,991 cells, 5,321 flops, STAGING_DEPTH 48),
and the top from a netlist of the same RTL with the partition as a black box (98,040 cells, 21,515 flops).
Both ran through floorplan, scan swap, power grid, global placement with scan stitching, setup repair and
detailed placement, then a timing report at SS with placement parasitics and ideal clocks.

Partition
---------

At the plan's outline of 122 x 108 um the partition was only 33% used, so the outline was set from the
measured area to 112.32 x 107.19 um (50.2%) in a0 and 112.32 x 101.52 um (56.1%) in b0. The b0 strip is 21
rows (5.67 um) off the north band. Both revisions meet setup. The worst paths are the output registers beside
the lane pins, whose 750 ps outside budget leaves 220 ps inside::

    Startpoint: u_xpose_send.xp_out[38]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
    Endpoint: xp_out[38] (output port clocked by clk_core)
                     -750.0  220.0   output external delay
                             172.6   data arrival time
                              47.4   slack (MET)

The MAC input path port_tvalid[0] to u_stage0.head_ready (12 levels) missed by 69 ps in b0 until setup
repair was added to the placement stage. The worst hold, before any hold repair, is -15.6 ps on lk_wdata into
the link macro.

Top
---

With the spine 34.56 um tall, global routing overflowed on 16% of the die (up to 215% on some edges), because
the netlist is about three times the plan's estimate. At 43.2 um it routed globally without congestion, so the
block is 942.2 x 152.6 um (6.2:1) until the spine logic shrinks.

Setup misses by 723 ps. The two worst paths are a constraint conflict, not logic: the management reset reaches
cfg_in_tready and cfg_out_tvalid through four gates, and the SDC bounded it with a 1,000 ps maximum delay
against a 1,600 ps output budget::

    Startpoint: rst_mgmt_n (input port clocked by mgmt_clk)
    Endpoint: cfg_out_tvalid (output port clocked by mgmt_clk)
                     1000.0 1000.0   max_delay
                    -1600.0 -600.0   output external delay
                             122.9   data arrival time
                            -722.9   slack (VIOLATED)

The next paths are logic depth in the RTL: the link store's write planning into lk_wdata (22 levels, -328 ps)
and the admission lone check into the candidate flags (23 levels, -286 ps). Wires from the centre of the spine
to the end partitions miss by 53 to 71 ps (u_slice0/wr_addr, u_slice7/adm_accept, up_tdata[390]). The lane
wires meet by 221 ps or more once they are buffered every 100 um and 359 of 427 lane registers are moved to
the middle of their wire.

Fixes that followed
-------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - management reset bound against the configuration output budget
     - bound the reset-to-output paths by the output budget plus a cycle in the top's SDC
   * - admission lone check, 23 levels
     - compare the 6-bit cell count against registered per-port and per-class rooms
   * - link store planning, 22 levels
     - queue manager timing pass
