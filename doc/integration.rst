Integration notes
=================

The upstream shared packet buffer is a hard block of the 16-port PON OLT switch-on-chip in ASAP7. It sits
between the MAC cluster to its north and the switch core to its south, and it is configured from the west.
The block (spb_top) holds eight hardened partitions (spb_slice, u_slice0 to u_slice7) in a row along its north
edge and a spine of control logic along its south edge. It comes in two revisions from one netlist. Revision
a0 keeps the full outline, and b0 gives a strip of its north edge to the MAC cluster. What the block does at
its ports and registers is in the interface description.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Dimension
     - a0
     - b0
   * - block outline
     - 942.192 x 133.920 um
     - 942.192 x 129.870 um
   * - partition outline
     - 112.320 x 97.200 um
     - 112.320 x 93.150 um
   * - lower left corner of partition s
     - (4.320 + 117.312 s, 34.560) um
     - the same
   * - spine
     - south 34.560 um of the block
     - the same

The b0 strip is 4.050 um (15 cell rows) off the north edge of the block and of every partition. The
partitions' macros stand from their south edge, so the strip comes out of their north band alone. The
channels between partitions are 4.992 um wide.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Pins
     - Layer
   * - north
     - port_* of port n, each right above the pin of partition n/2 that it feeds
     - M5
   * - south
     - up_tdata and up_tkeep of lane k under partition k, clk_core at the centre, with rst_core_n and the
       rest of the uplink beside it
     - M5
   * - west
     - mgmt_clk, rst_mgmt_n, cfg_in_*, cfg_out_*, within the spine's height
     - M4
   * - east
     - scan_en, test_mode, scan_in, scan_out, within the spine's height
     - M4

In b0 every pin of the east, west and south edges keeps its coordinates, at both levels. The north pins keep
their order and their x positions and move down with the edge by 4.050 um. The north edge of b0 is then the
boundary that you hand to the owner of the MAC cluster.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Clock
     - Frequency
     - Pin
     - Requirement
   * - clk_core
     - 1.0 GHz
     - south, centre
     - Every MAC port and the uplink are timed against it, so the MAC cluster and the switch core must
       drive and sample them on this clock.
   * - mgmt_clk
     - 312.5 MHz
     - west
     - The clock of the configuration master. It needs no relation to clk_core, because the block crosses
       between the two itself.

The setup uncertainty is 3% of each period (30 ps and 96 ps), and the hold uncertainty 8 ps. In the shift mode
both clock pins carry the 100 MHz scan clock. clk_core enters at the south centre and is balanced along the
spine to each partition's clock pin. Each partition builds its own tree, and the top balances its own flops
against the partitions' insertion delay.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a synchronizer
in the block. Hold each reset low for at least four cycles of its own clock with both clocks running, because
the flops behind the synchronizers are reset synchronously and the crossing's core half is reset on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - rst_core_n
     - empties the buffer, clears every counter, and returns every configuration register to its default
   * - rst_mgmt_n
     - resets the configuration decoder and the crossing, and leaves the traffic and the registers alone

No release order is needed, and each reset may be pulsed alone at any time. Because a core reset returns
every register to its default and a register access during it is refused, bring the block up in this order:

1. Start both clocks with both resets asserted.
2. Release both resets.
3. Wait for cfg_in_tready, then read ID (0x53504231). A refused read means that the core is still in reset.
4. Write the configuration.
5. Let the MACs send.

After every later core reset you must write the configuration again. Frames that arrive before the
configuration is written are handled with the defaults.

Port timing
-----------

The budgets below are the delays outside the block in the functional mode. They count from the mean clock
arrival at the block's registers, so the insertion delay of the block's clock tree is not charged to you. Every
port is timed with a BUFx2_ASAP7_75t_R driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Interface
     - Ports
     - Outside
     - Inside
   * - MAC, in
     - port_tvalid, port_tlast, port_tdata, port_tuser
     - 0.40 ns
     - 0.57 ns
   * - MAC, out
     - port_tready, port_xoff
     - 0.40 ns
     - 0.57 ns
   * - uplink, in
     - up_tready
     - 0.50 ns
     - 0.47 ns
   * - uplink, out
     - up_tdata, up_tkeep, up_tvalid, up_tlast, up_tuser
     - 0.55 ns
     - 0.42 ns
   * - configuration, in and out
     - cfg_in_*, cfg_out_*
     - 1.6 ns
     - 1.504 ns
   * - scan, in shift
     - every port
     - 2.0 ns
     -

The inside figure is what the period leaves after the outside budget and the setup uncertainty. Both resets
must reach their synchronizers within 1.0 ns of the pin, and they have no hold requirement.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 1.0 GHz, mgmt_clk 312.5 MHz
   * - shift
     - 1
     - 1
     - both clock pins carry the 100 MHz scan clock

Every flop is on a chain except those of the three reset synchronizers (of clk_core, of mgmt_clk, and of the
crossing's core half). In test_mode the reset synchronizers pass the reset pins straight through, so the
tester controls both resets. Clock gates take scan_en on their test enable. No chain mixes the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - scan_in and scan_out bit
     - Chain
     - Clock
   * - 4s + c (s = 0 to 7, c = 0 to 3)
     - chain c of partition s
     - clk_core
   * - 32 to 39
     - spine chains 0 to 7
     - clk_core
   * - 40
     - spine chain of the configuration decoder and the crossing's management half
     - mgmt_clk

The chains are stitched in the layout flow, so scan_out is 0 in an RTL simulation.

Power
-----

VDD and VSS come from the chip's bumps, one of each rail every 50 um in x and in y. The block's power pins are
on M9. Its grid is a mesh of M9 straps on a 50 um pitch and M8 straps on a 25 um pitch, joined through M7 to
the partitions' M6 straps and to the spine's own M5 and M6 straps. Each partition's grid runs from its M1
rails to M6. Signals use M1 to M6 inside the partitions and M1 to M7 at the top, so M8 and M9 over the block
carry only its power mesh.

The static IR drop limit of 3% of the supply on each rail is shared out as 1.0% inside a partition and 2.0% at
the top, because the drops of the two levels add. The analysis takes 0.7 mW for each of the 64 data memories
(256x64) and 1.5 mW for each of the eight link memories (256x32), averaged at full rate, which is 56.8 mW in
all. The clock of every memory is gated by its own accesses.

Hand-off views
--------------

``make handoff REV=a0`` (or ``REV=b0``) builds the views of both levels of one revision from a clean checkout
and collects them in build/handoff/REV/, named after the level (spb_slice.gds, spb_top.lef and so on). Note
that the top's views follow once the top is routed; until then only the partition's are complete.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the top with its partitions merged, and the partition alone
   * - LEF
     - the abstract of the top and of the partition
   * - Liberty
     - the timing view of the partition at SS, TT and FF (spb_slice.SS.lib and so on)
   * - netlist
     - the routed Verilog netlist of each level, with its scan chains
   * - SPEF
     - the extracted parasitics of each level
   * - SDC
     - the constraints of each level for the func and the shift mode

Configuration defaults
----------------------

After rst_core_n the registers hold the values below. The block runs with them, so you need to write only what
your application changes.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Register
     - Default
     - Effect
   * - RESERVE(p)
     - 0
     - no port has a reserved minimum
   * - PORT_EXP(p), CLASS_EXP(c)
     - 0
     - every port and class may hold up to the shared pool, so one port alone fills about half the buffer
   * - PAUSE(p), RESUME(p)
     - 2,048
     - XOFF is never asserted
   * - DEFAULT_CLASS(p)
     - 0
     - untagged frames go to class 0
   * - CLASS_MAP(p)
     - 0xFAC688
     - PCP i goes to class i
   * - SCHED(c)
     - weight 1, not strict
     - the eight classes take turns of one frame each

Known limitations
-----------------

The data and link memories have Liberty views at the typical corner only. Every figure that rests on them is
an estimate: the memory paths at SS and FF (each memory instance carries a 10% derate for this), the hold
margins at the memory inputs, the memory power, and the IR drop that follows from it. The Liberty views of the
partition and the top that you receive carry the same limitation.
