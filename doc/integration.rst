Integration notes
=================

The upstream shared packet buffer is a hard block of the 16-port PON OLT switch-on-chip in ASAP7. It sits
between the MAC cluster to its north and the switch core to its south, and it is configured from the west.
The block (spb_top) holds eight hardened partitions (spb_slice, u_slice0 to u_slice7) in a row along its north
edge and a spine of control logic along its south edge. It comes in two revisions from one netlist. Revision
a0 keeps the full outline. In b0 the MAC cluster takes a strip of 5.670 um off the whole north edge, and the
block and every partition are that much lower. What the block does at its ports and registers is in the
interface description.

Coordinates are in um from the lower-left corner of the block, or of the partition where the text says so.
The partition's figures are measured on the routed partitions of a0 and b0. The block's figures for a0 are
measured on the routed top of a0 (run 46) and those for b0 on the routed top of b0 (run 47). Routing moves no
pin, strap or partition, so these figures are those of the placed tops as well.

Outline
-------

.. list-table:: Block (spb_top)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - a0, routed
     - b0, routed
   * - die
     - 1025.136 x 147.690 um
     - 1025.136 x 142.020 um
   * - core, 0.540 um inside the die
     - 1024.056 x 146.610 um
     - 1024.056 x 140.940 um
   * - die area
     - 151,402 um2
     - 145,590 um2
   * - aspect (width over height)
     - 6.94
     - 7.22
   * - lower-left corner of partition s
     - (4.320 + 127.680 s, 43.200)
     - the same
   * - standard-cell rows
     - 156, in the spine from y 0.540 to 42.660
     - the same

.. list-table:: Partition (spb_slice)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - a0, routed
     - b0, routed
   * - die
     - 122.688 x 102.330 um
     - 122.688 x 96.660 um
   * - core, 0.540 um inside the die
     - 121.608 x 101.250 um
     - 121.608 x 95.580 um
   * - die area
     - 12,555 um2
     - 11,859 um2
   * - aspect (width over height)
     - 1.20
     - 1.27
   * - standard-cell rows
     - 375
     - 354
   * - north edge in block coordinates
     - y 145.530
     - y 139.860

The partitions stand on a pitch of 127.680 um with channels of 4.992 um between them, 4.320 um from the west
edge and 4.368 um from the east edge. The spine fills the south 43.200 um. The top places cells only in the
spine, so no cell of the top stands in a channel, over a partition or between the partitions and the north
edge. How these sizes were derived is in the specification, section Levels and floorplan.

Pins
----

Every signal pin is a rectangle 0.024 um wide along its edge and 0.084 um deep, centred on a routing track.
The pins of the north and south edges are on M5 and those of the west and east edges on M4. Both layers have
tracks every 0.048 um.

.. list-table:: Block pins by edge (a0, routed)
   :header-rows: 1
   :widths: 10 40 6 28 16

   * - Edge
     - Pins
     - Layer
     - Centres (um)
     - Step (um)
   * - north
     - port_* of the 16 MAC ports, 50 pins a port, 800 in all
     - M5
     - x 6.876 to 1018.188
     - 1.104 to 1.152
   * - south
     - up_tdata and up_tkeep of lane k under partition k, 72 pins a lane
     - M5
     - x 50.412 + 127.680 k to 85.932 + 127.680 k
     - 0.480 to 0.528
   * - south
     - rst_core_n, up_tvalid, up_tlast, up_tuser, clk_core, up_tready
     - M5
     - x 509.964 to 515.148, clk_core at 512.556
     - 0.192 to 0.576
   * - west
     - cfg_in_*, mgmt_clk, rst_mgmt_n, cfg_out_*, 72 pins
     - M4
     - y 2.268 to 40.908
     - 0.528 to 0.576
   * - east
     - scan_en, test_mode, scan_in, scan_out, 84 pins
     - M4
     - y 2.220 to 40.956
     - 0.432 to 0.480

.. list-table:: Partition pins by edge (a0, routed)
   :header-rows: 1
   :widths: 10 40 6 28 16

   * - Edge
     - Pins
     - Layer
     - Centres (um, partition)
     - Step (um)
   * - north
     - port_* of local ports 0 and 1, 50 pins a port
     - M5
     - x 2.556 to 58.764 (port 0), 63.900 to 120.108 (port 1)
     - 1.104 to 1.152
   * - south
     - every other signal, 374 pins, clk_core in the middle
     - M5
     - x 7.788 to 115.212, clk_core at 61.356
     - 0.288, 0.576 across clk_core
   * - west, east
     - none
     -
     -
     -

The partition's south pins run from west to east in data-flow order: the transpose lanes, the write and read
commands, the read data, the link memory port, the descriptors, head requests and answers, the class table,
and last the reset, slice_id and scan ports. Their exact places are in `Pin tables`_.

North pins
~~~~~~~~~~

Port n belongs to partition s = n/2 (rounded down) as its local port n mod 2. Each MAC pin of the block stands
exactly above the partition pin that it feeds, at x = 4.320 + 127.680 s plus the pin's x in the partition.
The pitch of 127.680 um is a whole number of M5 tracks, so every port has the same pin pattern. The first pin
of port n is at x = 6.876 + 127.680 (n/2, rounded down) + 61.344 (n mod 2), and the 50 pins of a port follow
it from west to east:

.. list-table:: North pins of one port, from its first pin
   :header-rows: 1
   :widths: 40 40 20

   * - Pins
     - Offset (um)
     - Count
   * - port_tdata, bit 32n first
     - 0 to 35.568
     - 32
   * - port_tlast[n]
     - 36.720
     - 1
   * - port_tready[n]
     - 37.872
     - 1
   * - port_tuser, bit 14n first
     - 39.024 to 53.904
     - 14
   * - port_tvalid[n]
     - 55.056
     - 1
   * - port_xoff[n]
     - 56.208
     - 1

.. list-table:: North pins of the block by port (a0, routed)
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Partition
     - x of its pins (um)
   * - 0
     - u_slice0
     - 6.876 to 63.084
   * - 1
     - u_slice0
     - 68.220 to 124.428
   * - 2
     - u_slice1
     - 134.556 to 190.764
   * - 3
     - u_slice1
     - 195.900 to 252.108
   * - 4
     - u_slice2
     - 262.236 to 318.444
   * - 5
     - u_slice2
     - 323.580 to 379.788
   * - 6
     - u_slice3
     - 389.916 to 446.124
   * - 7
     - u_slice3
     - 451.260 to 507.468
   * - 8
     - u_slice4
     - 517.596 to 573.804
   * - 9
     - u_slice4
     - 578.940 to 635.148
   * - 10
     - u_slice5
     - 645.276 to 701.484
   * - 11
     - u_slice5
     - 706.620 to 762.828
   * - 12
     - u_slice6
     - 772.956 to 829.164
   * - 13
     - u_slice6
     - 834.300 to 890.508
   * - 14
     - u_slice7
     - 900.636 to 956.844
   * - 15
     - u_slice7
     - 961.980 to 1018.188

The rule holds for all 800 north pins of the routed top of a0, and the generated table in `Pin tables`_
gives every group. The top's pin script places each MAC pin above its partition pin by query, so b0 follows
the same rule.

Pins in b0
~~~~~~~~~~

In b0 every pin of the west, east and south edges keeps its coordinates, at both levels. The north pins keep
their order and their x positions and move down with the edge by 5.670 um, to y = 142.020 at the block and
y = 96.660 at the partition. The routed partitions of a0 and b0 match this for all 474 signal pins. The block
of b0 is held to it by ``make pin-compare``, which fails on any pin of b0 that is away from its place in
a0, and which passes on the routed tops of runs 46 and 47 for all 1,559 signal pins.

B0 strip and north boundary
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - a0 (top routed)
     - b0 (top routed)
   * - north edge of the block
     - y 147.690
     - y 142.020
   * - north pins of the block
     - y 147.606 to 147.690
     - y 141.936 to 142.020
   * - north edge of every partition (block coordinates)
     - y 145.530
     - y 139.860
   * - band between the partitions and the north edge
     - y 145.530 to 147.690
     - y 139.860 to 142.020

The strip covers the full width of the block, x 0 to 1025.136, from y 142.020 to 147.690. It is 5.670 um
high (21 rows of 0.270 um) and 5,813 um2 in area. It takes the same 21 rows from the north band of every
partition, so the macros and every pin but the north ones stay in place.

The north edge of b0 is the boundary of the MAC cluster. It is the line y = 142.020 from x = 0 to x =
1025.136 in block coordinates, with the 800 MAC pins on it at the x positions of `North pins`_. Nothing of b0
lies above it. The block's LEF abstract obstructs every layer from M1 to M9 over its whole outline, so the
MAC cluster must keep its cells, wires and straps outside that outline.

Keep-outs in a0
~~~~~~~~~~~~~~~

In a0 the strip is part of the block. The following lie in it in a0, are gone or moved in b0, and must not
be relied on when you plan the MAC cluster against a0:

* The north 3.510 um of every partition. Each partition of b0 is 5.670 um lower and has lost the north 21
  rows of its core (partition y 96.120 to 101.790). In the routed partition of a0 those rows hold 1,528 cells
  other than taps and fill, wired on M1 to M6, and b0 places them lower, inside its own outline.
* The band above the partitions, 2.160 um high. The top has no rows there, so b0 removes no row of the top.
  In the routed top of a0 before its ECO, the 800 MAC nets cross the band straight down from each north pin
  to its partition pin on M5, and 34 spine nets also use the band to cross over partitions 2 and 3 (x 320 to
  460), mostly on M6 and M7 with short pieces on M2 to M5. The router can use the band in b0 in the same
  way, at its new height.
* The north ends of the channels, with the top's M5 and M6 power straps up to y 144.168.
* The north end of the power grid, with the M8 VDD strap at y 144.290, the M7 straps up to y 145.090, the
  partitions' northmost M6 pins (VDD at y 144.024, VSS at 143.640) and the M9 straps up to y 147.159.
* The MAC pins at y 147.690.

Power
-----

VDD and VSS come from the chip's bumps, one of each rail every 50 um in x and in y. Each partition has M1 and
M2 rails along its rows, M5 straps (0.120 um on a 2.700 um pitch) and M6 straps, which are its supply pins.
The spine has its own rails and M5 and M6 straps. The top joins them through M7 to an M8 and M9 mesh, and the
block's supply pins are its M9 straps. Signals use M1 to M6 inside the partitions and M1 to M7 at the top,
where the top's M6 wires cross the partitions in two bands that the partitions keep free, so M8 and M9 over
the block carry only the power mesh.

.. list-table:: Supply straps of a0 (both levels routed)
   :header-rows: 1
   :widths: 8 14 12 10 10 46

   * - Layer
     - Level
     - Direction
     - Width (um)
     - Pitch a rail (um)
     - Centres (um, block)
   * - M6
     - partition
     - east-west
     - 0.288
     - 5.400
     - VDD y 46.824 to 144.024, VSS y 46.440 to 143.640, across each partition, 19 of each
   * - M7
     - top
     - north-south
     - 0.544
     - 10.800
     - 95 of each rail, VDD from x 8.640, VSS from x 3.240, a few more in the channels, up to y 145.090
       (VDD) and 143.784 (VSS)
   * - M8
     - top
     - east-west
     - 1.600
     - 25.000
     - VSS y 6.790 + 25 k, VDD y 19.290 + 25 k, k = 0 to 5
   * - M9
     - top, supply pins
     - north-south
     - 1.600
     - 50.000
     - VSS x 13.040 + 50 k (k = 0 to 20), VDD x 38.040 + 50 k (k = 0 to 19), y 0.531 to 147.159

The b0 partition has 18 M6 straps of each rail, the northmost at y 138.624 (VDD) and 138.240 (VSS) in
block coordinates.

Along the north edge
~~~~~~~~~~~~~~~~~~~~

No strap crosses the north edge, and the block has no supply pin on it. The M9 straps run north and south over
the whole block and stop 0.531 um short of the north edge. The M8 straps run parallel to the edge, and in a0
the northmost one, VDD at y 144.290, lies in the strip. The top of b0 builds its grid from the same origin
in a core that ends at y 141.480. On the routed top of b0 (run 47) that strap is gone, the M9 straps stop at
y 141.489, and the northmost M8 strap lies at y 131.790.

The MAC cluster and the block share the chip's M8 and M9 mesh, and the MAC cluster connects to it outside the
block's outline. If you put the MAC cluster's M9 straps on the same x positions (VSS at 13.040 + 50 k, VDD at
38.040 + 50 k, in block x), the chip's M9 straps and the bumps line up over both blocks.

IR drop
~~~~~~~

The static IR drop limit of 3% of the supply on each rail is shared out as 1.0% inside a partition and 2.0%
at the top, because the drops of the two levels add. The analysis takes 0.7 mW for each of the 64 data
memories (256x64) and 1.5 mW for each of the eight link memories (256x32), averaged at full rate, which is
56.8 mW in all. The clock of every memory is gated by its own accesses. Each level's sign-off run measures
its drop against its share. On the routed layouts (run 48) the partition drops 0.29% in a0 and 0.28% in b0
(whole runs), and the top 1.28% on VDD and 1.23% on VSS in a0, 1.49% and 1.25% in b0 (sign-off's ir check
in runs of some checks only), so the two levels together stay under 1.8% of the supply.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Frequency
     - Pin (a0, routed)
     - Requirement
   * - clk_core
     - 1.0 GHz
     - south, x 512.556
     - Every MAC port and the uplink are timed against it, so the MAC cluster and the switch core must
       drive and sample them on this clock.
   * - mgmt_clk
     - 312.5 MHz
     - west, y 21.324
     - The clock of the configuration master. It needs no relation to clk_core, because the block crosses
       between the two itself.

mgmt_clk may be stopped between packets, once the last response has been taken, and started again. clk_core
must always run.

The setup uncertainty is 3% of each period (30 ps and 96 ps), and the hold uncertainty 8 ps. In the shift mode
both clock pins carry the 100 MHz scan clock. clk_core enters at the south centre and is balanced along the
spine to each partition's clock pin, at partition x 61.356 on its south edge (block x 65.676 + 127.680 s,
y 43.200). Each partition builds its own tree, and the top balances its own flops against the partitions'
insertion delay. In the routed top, some admission and queue registers away from the ports take their clock
up to about 120 ps later or 40 ps earlier than the balanced tree gives (useful skew, on the paths that miss
setup at SS); the registers that a port reaches, or that reach a port, keep the balanced arrival that the
port budgets count from.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a synchronizer
in the block. rst_core_n is on the south edge at x 509.964 and rst_mgmt_n on the west edge at y 21.852 (a0,
routed). Hold each reset low for at least four cycles of its own clock with both clocks running, because the
flops behind the synchronizers are reset synchronously and the crossing's core half is reset on clk_core.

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

The inside figure is what the period leaves after the outside budget and the setup uncertainty. rst_core_n
must reach its synchronizer within 1.0 ns of the pin and rst_mgmt_n within 3.2 ns, and neither has a hold
requirement.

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
     - chain c of partition s, on its scan_in[c] and scan_out[c]
     - clk_core
   * - 32 to 39
     - spine chains 0 to 7
     - clk_core
   * - 40
     - spine chain of the configuration decoder and the crossing's management half
     - mgmt_clk

The scan ports of the block are on the east edge (a0, routed): scan_en at y 2.220, test_mode at y 2.700,
scan_in[40:0] from y 3.180 to 21.852 and scan_out[40:0] from y 22.284 to 40.956, bit 0 lowest. Each
partition has scan_en, test_mode, scan_in[3:0] and scan_out[3:0] on its south edge. The chains are stitched
in the layout flow, so scan_out is 0 in an RTL simulation.

Hand-off views
--------------

``make handoff REV=a0`` (or ``REV=b0``) builds the views of both levels of one revision and collects them in
build/handoff/REV/, named after the level. The b0 layouts start from the routed layouts of a0, so a0 must be
built first. The command prints each view with its source, ends with HANDOFF PASS, and fails with HANDOFF
FAIL on any view that is missing.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - View
     - Files
     - Contents
   * - GDS
     - spb_top.gds, spb_slice.gds
     - the top with eight copies of the routed partition merged, and the partition alone
   * - LEF
     - spb_top.lef, spb_slice.lef
     - the abstract of each level, with every layer it uses obstructed over its outline
   * - Liberty
     - LEVEL.SS.lib, LEVEL.TT.lib, LEVEL.FF.lib
     - the timing view of each level at each corner, from its routed layout
   * - netlist
     - spb_top.v, spb_slice.v
     - the routed Verilog netlist of each level, with its scan chains
   * - SPEF
     - LEVEL.SS.spef, LEVEL.TT.spef, LEVEL.FF.spef
     - the parasitics that the level's sign-off extracted and timed at each corner
   * - SDC
     - LEVEL.func.sdc, LEVEL.shift.sdc
     - the constraints of each level for the functional and the shift mode

The parasitics are collected only from a sign-off run that read the current routed layout of the level. If
the layout has changed since that run, the SPEF files are reported missing and the hand-off fails, so run
the level's sign-off again first. The top's Liberty views are written for the hand-off alone, since sign-off
reads no Liberty view of the top.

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

Pin tables
----------

The two tables below are generated by scripts/pin_table.py and are not edited by hand. The first is taken
from the routed partition of a0 (build/layout/a0/spb_slice/final.def), the second from the routed top of a0
(build/layout/a0/spb_top/final.def, run 46). Each row is one run of a bus along one edge. A bus whose bits stand
in two places, such as port_tdata of a partition, gives a row for each. Centres are the pins' centres, Step
gives the smallest and the largest distance between neighbouring pins of the row, and supply pins are listed
as straps. To make a table again, run ``python3 scripts/pin_table.py`` on the DEF file.

In b0 the partition's table differs only in its supply straps, 18 of each rail, VDD from y 3.624 to 95.424
and VSS from y 3.240 to 95.040 (measured on the routed partition of b0). The block's table holds for b0
with the north pins at y 142.020.

.. list-table:: Pins of spb_slice, die 122.688 x 102.330 um
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Width (um)
     - Centres (um)
     - Step (um)
     - Count
   * - port_tdata[31:0]
     - north
     - M5
     - 0.024
     - x 2.556 to 38.124
     - 1.104 to 1.152
     - 32
   * - port_tlast[0]
     - north
     - M5
     - 0.024
     - x 39.276
     -
     - 1
   * - port_tready[0]
     - north
     - M5
     - 0.024
     - x 40.428
     -
     - 1
   * - port_tuser[13:0]
     - north
     - M5
     - 0.024
     - x 41.580 to 56.460
     - 1.104 to 1.152
     - 14
   * - port_tvalid[0]
     - north
     - M5
     - 0.024
     - x 57.612
     -
     - 1
   * - port_xoff[0]
     - north
     - M5
     - 0.024
     - x 58.764
     -
     - 1
   * - port_tdata[63:32]
     - north
     - M5
     - 0.024
     - x 63.900 to 99.468
     - 1.104 to 1.152
     - 32
   * - port_tlast[1]
     - north
     - M5
     - 0.024
     - x 100.620
     -
     - 1
   * - port_tready[1]
     - north
     - M5
     - 0.024
     - x 101.772
     -
     - 1
   * - port_tuser[27:14]
     - north
     - M5
     - 0.024
     - x 102.924 to 117.804
     - 1.104 to 1.152
     - 14
   * - port_tvalid[1]
     - north
     - M5
     - 0.024
     - x 118.956
     -
     - 1
   * - port_xoff[1]
     - north
     - M5
     - 0.024
     - x 120.108
     -
     - 1
   * - xp_out[55:0]
     - south
     - M5
     - 0.024
     - x 7.788 to 23.628
     - 0.288
     - 56
   * - xp_in[55:0]
     - south
     - M5
     - 0.024
     - x 23.916 to 39.756
     - 0.288
     - 56
   * - xf_sync
     - south
     - M5
     - 0.024
     - x 40.044
     -
     - 1
   * - wr_addr[10:0]
     - south
     - M5
     - 0.024
     - x 40.332 to 43.212
     - 0.288
     - 11
   * - wr_src[2:0]
     - south
     - M5
     - 0.024
     - x 43.500 to 44.076
     - 0.288
     - 3
   * - wr_valid
     - south
     - M5
     - 0.024
     - x 44.364
     -
     - 1
   * - rd_valid
     - south
     - M5
     - 0.024
     - x 44.652
     -
     - 1
   * - rd_addr[10:0]
     - south
     - M5
     - 0.024
     - x 44.940 to 47.820
     - 0.288
     - 11
   * - rd_data[63:0]
     - south
     - M5
     - 0.024
     - x 48.108 to 66.540
     - 0.288 to 0.576
     - 64
   * - clk_core
     - south
     - M5
     - 0.024
     - x 61.356
     -
     - 1
   * - lk_valid
     - south
     - M5
     - 0.024
     - x 66.828
     -
     - 1
   * - lk_we
     - south
     - M5
     - 0.024
     - x 67.116
     -
     - 1
   * - lk_row[7:0]
     - south
     - M5
     - 0.024
     - x 67.404 to 69.420
     - 0.288
     - 8
   * - lk_wdata[31:0]
     - south
     - M5
     - 0.024
     - x 69.708 to 78.636
     - 0.288
     - 32
   * - lk_rdata[31:0]
     - south
     - M5
     - 0.024
     - x 78.924 to 87.852
     - 0.288
     - 32
   * - cd_class[2:0]
     - south
     - M5
     - 0.024
     - x 88.140 to 88.716
     - 0.288
     - 3
   * - cd_err
     - south
     - M5
     - 0.024
     - x 89.004
     -
     - 1
   * - cd_first
     - south
     - M5
     - 0.024
     - x 89.292
     -
     - 1
   * - cd_last
     - south
     - M5
     - 0.024
     - x 89.580
     -
     - 1
   * - cd_len[11:0]
     - south
     - M5
     - 0.024
     - x 89.868 to 93.036
     - 0.288
     - 12
   * - cd_port
     - south
     - M5
     - 0.024
     - x 93.324
     -
     - 1
   * - cd_unused[5:0]
     - south
     - M5
     - 0.024
     - x 93.612 to 95.052
     - 0.288
     - 6
   * - cd_valid
     - south
     - M5
     - 0.024
     - x 95.340
     -
     - 1
   * - hd_bad[1:0]
     - south
     - M5
     - 0.024
     - x 95.628 to 95.916
     - 0.288
     - 2
   * - hd_cells[11:0]
     - south
     - M5
     - 0.024
     - x 96.204 to 99.372
     - 0.288
     - 12
   * - hd_class[5:0]
     - south
     - M5
     - 0.024
     - x 99.660 to 101.100
     - 0.288
     - 6
   * - hd_valid[1:0]
     - south
     - M5
     - 0.024
     - x 101.388 to 101.676
     - 0.288
     - 2
   * - adm_accept[1:0]
     - south
     - M5
     - 0.024
     - x 101.964 to 102.252
     - 0.288
     - 2
   * - adm_valid[1:0]
     - south
     - M5
     - 0.024
     - x 102.540 to 102.828
     - 0.288
     - 2
   * - xoff_req[1:0]
     - south
     - M5
     - 0.024
     - x 103.116 to 103.404
     - 0.288
     - 2
   * - cb_addr[1:0]
     - south
     - M5
     - 0.024
     - x 103.692 to 103.980
     - 0.288
     - 2
   * - cb_data[23:0]
     - south
     - M5
     - 0.024
     - x 104.268 to 110.892
     - 0.288
     - 24
   * - cb_valid
     - south
     - M5
     - 0.024
     - x 111.180
     -
     - 1
   * - rst_core_n
     - south
     - M5
     - 0.024
     - x 111.468
     -
     - 1
   * - slice_id[2:0]
     - south
     - M5
     - 0.024
     - x 111.756 to 112.332
     - 0.288
     - 3
   * - scan_en
     - south
     - M5
     - 0.024
     - x 112.620
     -
     - 1
   * - test_mode
     - south
     - M5
     - 0.024
     - x 112.908
     -
     - 1
   * - scan_in[3:0]
     - south
     - M5
     - 0.024
     - x 113.196 to 114.060
     - 0.288
     - 4
   * - scan_out[3:0]
     - south
     - M5
     - 0.024
     - x 114.348 to 115.212
     - 0.288
     - 4
   * - VDD
     - horizontal straps
     - M6
     - 0.288
     - y 3.624 to 100.824
     - 5.400
     - 19
   * - VSS
     - horizontal straps
     - M6
     - 0.288
     - y 3.240 to 100.440
     - 5.400
     - 19

.. list-table:: Pins of spb_top, die 1025.136 x 147.690 um
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Width (um)
     - Centres (um)
     - Step (um)
     - Count
   * - port_tdata[31:0]
     - north
     - M5
     - 0.024
     - x 6.876 to 42.444
     - 1.104 to 1.152
     - 32
   * - port_tlast[0]
     - north
     - M5
     - 0.024
     - x 43.596
     -
     - 1
   * - port_tready[0]
     - north
     - M5
     - 0.024
     - x 44.748
     -
     - 1
   * - port_tuser[13:0]
     - north
     - M5
     - 0.024
     - x 45.900 to 60.780
     - 1.104 to 1.152
     - 14
   * - port_tvalid[0]
     - north
     - M5
     - 0.024
     - x 61.932
     -
     - 1
   * - port_xoff[0]
     - north
     - M5
     - 0.024
     - x 63.084
     -
     - 1
   * - port_tdata[63:32]
     - north
     - M5
     - 0.024
     - x 68.220 to 103.788
     - 1.104 to 1.152
     - 32
   * - port_tlast[1]
     - north
     - M5
     - 0.024
     - x 104.940
     -
     - 1
   * - port_tready[1]
     - north
     - M5
     - 0.024
     - x 106.092
     -
     - 1
   * - port_tuser[27:14]
     - north
     - M5
     - 0.024
     - x 107.244 to 122.124
     - 1.104 to 1.152
     - 14
   * - port_tvalid[1]
     - north
     - M5
     - 0.024
     - x 123.276
     -
     - 1
   * - port_xoff[1]
     - north
     - M5
     - 0.024
     - x 124.428
     -
     - 1
   * - port_tdata[95:64]
     - north
     - M5
     - 0.024
     - x 134.556 to 170.124
     - 1.104 to 1.152
     - 32
   * - port_tlast[2]
     - north
     - M5
     - 0.024
     - x 171.276
     -
     - 1
   * - port_tready[2]
     - north
     - M5
     - 0.024
     - x 172.428
     -
     - 1
   * - port_tuser[41:28]
     - north
     - M5
     - 0.024
     - x 173.580 to 188.460
     - 1.104 to 1.152
     - 14
   * - port_tvalid[2]
     - north
     - M5
     - 0.024
     - x 189.612
     -
     - 1
   * - port_xoff[2]
     - north
     - M5
     - 0.024
     - x 190.764
     -
     - 1
   * - port_tdata[127:96]
     - north
     - M5
     - 0.024
     - x 195.900 to 231.468
     - 1.104 to 1.152
     - 32
   * - port_tlast[3]
     - north
     - M5
     - 0.024
     - x 232.620
     -
     - 1
   * - port_tready[3]
     - north
     - M5
     - 0.024
     - x 233.772
     -
     - 1
   * - port_tuser[55:42]
     - north
     - M5
     - 0.024
     - x 234.924 to 249.804
     - 1.104 to 1.152
     - 14
   * - port_tvalid[3]
     - north
     - M5
     - 0.024
     - x 250.956
     -
     - 1
   * - port_xoff[3]
     - north
     - M5
     - 0.024
     - x 252.108
     -
     - 1
   * - port_tdata[159:128]
     - north
     - M5
     - 0.024
     - x 262.236 to 297.804
     - 1.104 to 1.152
     - 32
   * - port_tlast[4]
     - north
     - M5
     - 0.024
     - x 298.956
     -
     - 1
   * - port_tready[4]
     - north
     - M5
     - 0.024
     - x 300.108
     -
     - 1
   * - port_tuser[69:56]
     - north
     - M5
     - 0.024
     - x 301.260 to 316.140
     - 1.104 to 1.152
     - 14
   * - port_tvalid[4]
     - north
     - M5
     - 0.024
     - x 317.292
     -
     - 1
   * - port_xoff[4]
     - north
     - M5
     - 0.024
     - x 318.444
     -
     - 1
   * - port_tdata[191:160]
     - north
     - M5
     - 0.024
     - x 323.580 to 359.148
     - 1.104 to 1.152
     - 32
   * - port_tlast[5]
     - north
     - M5
     - 0.024
     - x 360.300
     -
     - 1
   * - port_tready[5]
     - north
     - M5
     - 0.024
     - x 361.452
     -
     - 1
   * - port_tuser[83:70]
     - north
     - M5
     - 0.024
     - x 362.604 to 377.484
     - 1.104 to 1.152
     - 14
   * - port_tvalid[5]
     - north
     - M5
     - 0.024
     - x 378.636
     -
     - 1
   * - port_xoff[5]
     - north
     - M5
     - 0.024
     - x 379.788
     -
     - 1
   * - port_tdata[223:192]
     - north
     - M5
     - 0.024
     - x 389.916 to 425.484
     - 1.104 to 1.152
     - 32
   * - port_tlast[6]
     - north
     - M5
     - 0.024
     - x 426.636
     -
     - 1
   * - port_tready[6]
     - north
     - M5
     - 0.024
     - x 427.788
     -
     - 1
   * - port_tuser[97:84]
     - north
     - M5
     - 0.024
     - x 428.940 to 443.820
     - 1.104 to 1.152
     - 14
   * - port_tvalid[6]
     - north
     - M5
     - 0.024
     - x 444.972
     -
     - 1
   * - port_xoff[6]
     - north
     - M5
     - 0.024
     - x 446.124
     -
     - 1
   * - port_tdata[255:224]
     - north
     - M5
     - 0.024
     - x 451.260 to 486.828
     - 1.104 to 1.152
     - 32
   * - port_tlast[7]
     - north
     - M5
     - 0.024
     - x 487.980
     -
     - 1
   * - port_tready[7]
     - north
     - M5
     - 0.024
     - x 489.132
     -
     - 1
   * - port_tuser[111:98]
     - north
     - M5
     - 0.024
     - x 490.284 to 505.164
     - 1.104 to 1.152
     - 14
   * - port_tvalid[7]
     - north
     - M5
     - 0.024
     - x 506.316
     -
     - 1
   * - port_xoff[7]
     - north
     - M5
     - 0.024
     - x 507.468
     -
     - 1
   * - port_tdata[287:256]
     - north
     - M5
     - 0.024
     - x 517.596 to 553.164
     - 1.104 to 1.152
     - 32
   * - port_tlast[8]
     - north
     - M5
     - 0.024
     - x 554.316
     -
     - 1
   * - port_tready[8]
     - north
     - M5
     - 0.024
     - x 555.468
     -
     - 1
   * - port_tuser[125:112]
     - north
     - M5
     - 0.024
     - x 556.620 to 571.500
     - 1.104 to 1.152
     - 14
   * - port_tvalid[8]
     - north
     - M5
     - 0.024
     - x 572.652
     -
     - 1
   * - port_xoff[8]
     - north
     - M5
     - 0.024
     - x 573.804
     -
     - 1
   * - port_tdata[319:288]
     - north
     - M5
     - 0.024
     - x 578.940 to 614.508
     - 1.104 to 1.152
     - 32
   * - port_tlast[9]
     - north
     - M5
     - 0.024
     - x 615.660
     -
     - 1
   * - port_tready[9]
     - north
     - M5
     - 0.024
     - x 616.812
     -
     - 1
   * - port_tuser[139:126]
     - north
     - M5
     - 0.024
     - x 617.964 to 632.844
     - 1.104 to 1.152
     - 14
   * - port_tvalid[9]
     - north
     - M5
     - 0.024
     - x 633.996
     -
     - 1
   * - port_xoff[9]
     - north
     - M5
     - 0.024
     - x 635.148
     -
     - 1
   * - port_tdata[351:320]
     - north
     - M5
     - 0.024
     - x 645.276 to 680.844
     - 1.104 to 1.152
     - 32
   * - port_tlast[10]
     - north
     - M5
     - 0.024
     - x 681.996
     -
     - 1
   * - port_tready[10]
     - north
     - M5
     - 0.024
     - x 683.148
     -
     - 1
   * - port_tuser[153:140]
     - north
     - M5
     - 0.024
     - x 684.300 to 699.180
     - 1.104 to 1.152
     - 14
   * - port_tvalid[10]
     - north
     - M5
     - 0.024
     - x 700.332
     -
     - 1
   * - port_xoff[10]
     - north
     - M5
     - 0.024
     - x 701.484
     -
     - 1
   * - port_tdata[383:352]
     - north
     - M5
     - 0.024
     - x 706.620 to 742.188
     - 1.104 to 1.152
     - 32
   * - port_tlast[11]
     - north
     - M5
     - 0.024
     - x 743.340
     -
     - 1
   * - port_tready[11]
     - north
     - M5
     - 0.024
     - x 744.492
     -
     - 1
   * - port_tuser[167:154]
     - north
     - M5
     - 0.024
     - x 745.644 to 760.524
     - 1.104 to 1.152
     - 14
   * - port_tvalid[11]
     - north
     - M5
     - 0.024
     - x 761.676
     -
     - 1
   * - port_xoff[11]
     - north
     - M5
     - 0.024
     - x 762.828
     -
     - 1
   * - port_tdata[415:384]
     - north
     - M5
     - 0.024
     - x 772.956 to 808.524
     - 1.104 to 1.152
     - 32
   * - port_tlast[12]
     - north
     - M5
     - 0.024
     - x 809.676
     -
     - 1
   * - port_tready[12]
     - north
     - M5
     - 0.024
     - x 810.828
     -
     - 1
   * - port_tuser[181:168]
     - north
     - M5
     - 0.024
     - x 811.980 to 826.860
     - 1.104 to 1.152
     - 14
   * - port_tvalid[12]
     - north
     - M5
     - 0.024
     - x 828.012
     -
     - 1
   * - port_xoff[12]
     - north
     - M5
     - 0.024
     - x 829.164
     -
     - 1
   * - port_tdata[447:416]
     - north
     - M5
     - 0.024
     - x 834.300 to 869.868
     - 1.104 to 1.152
     - 32
   * - port_tlast[13]
     - north
     - M5
     - 0.024
     - x 871.020
     -
     - 1
   * - port_tready[13]
     - north
     - M5
     - 0.024
     - x 872.172
     -
     - 1
   * - port_tuser[195:182]
     - north
     - M5
     - 0.024
     - x 873.324 to 888.204
     - 1.104 to 1.152
     - 14
   * - port_tvalid[13]
     - north
     - M5
     - 0.024
     - x 889.356
     -
     - 1
   * - port_xoff[13]
     - north
     - M5
     - 0.024
     - x 890.508
     -
     - 1
   * - port_tdata[479:448]
     - north
     - M5
     - 0.024
     - x 900.636 to 936.204
     - 1.104 to 1.152
     - 32
   * - port_tlast[14]
     - north
     - M5
     - 0.024
     - x 937.356
     -
     - 1
   * - port_tready[14]
     - north
     - M5
     - 0.024
     - x 938.508
     -
     - 1
   * - port_tuser[209:196]
     - north
     - M5
     - 0.024
     - x 939.660 to 954.540
     - 1.104 to 1.152
     - 14
   * - port_tvalid[14]
     - north
     - M5
     - 0.024
     - x 955.692
     -
     - 1
   * - port_xoff[14]
     - north
     - M5
     - 0.024
     - x 956.844
     -
     - 1
   * - port_tdata[511:480]
     - north
     - M5
     - 0.024
     - x 961.980 to 997.548
     - 1.104 to 1.152
     - 32
   * - port_tlast[15]
     - north
     - M5
     - 0.024
     - x 998.700
     -
     - 1
   * - port_tready[15]
     - north
     - M5
     - 0.024
     - x 999.852
     -
     - 1
   * - port_tuser[223:210]
     - north
     - M5
     - 0.024
     - x 1001.004 to 1015.884
     - 1.104 to 1.152
     - 14
   * - port_tvalid[15]
     - north
     - M5
     - 0.024
     - x 1017.036
     -
     - 1
   * - port_xoff[15]
     - north
     - M5
     - 0.024
     - x 1018.188
     -
     - 1
   * - up_tdata[63:0]
     - south
     - M5
     - 0.024
     - x 50.412 to 81.900
     - 0.480 to 0.528
     - 64
   * - up_tkeep[7:0]
     - south
     - M5
     - 0.024
     - x 82.428 to 85.932
     - 0.480 to 0.528
     - 8
   * - up_tdata[127:64]
     - south
     - M5
     - 0.024
     - x 178.092 to 209.580
     - 0.480 to 0.528
     - 64
   * - up_tkeep[15:8]
     - south
     - M5
     - 0.024
     - x 210.108 to 213.612
     - 0.480 to 0.528
     - 8
   * - up_tdata[191:128]
     - south
     - M5
     - 0.024
     - x 305.772 to 337.260
     - 0.480 to 0.528
     - 64
   * - up_tkeep[23:16]
     - south
     - M5
     - 0.024
     - x 337.788 to 341.292
     - 0.480 to 0.528
     - 8
   * - up_tdata[255:192]
     - south
     - M5
     - 0.024
     - x 433.452 to 464.940
     - 0.480 to 0.528
     - 64
   * - up_tkeep[31:24]
     - south
     - M5
     - 0.024
     - x 465.468 to 468.972
     - 0.480 to 0.528
     - 8
   * - rst_core_n
     - south
     - M5
     - 0.024
     - x 509.964
     -
     - 1
   * - up_tvalid
     - south
     - M5
     - 0.024
     - x 510.156
     -
     - 1
   * - up_tlast
     - south
     - M5
     - 0.024
     - x 510.348
     -
     - 1
   * - up_tuser[21:0]
     - south
     - M5
     - 0.024
     - x 510.540 to 514.956
     - 0.192 to 0.576
     - 22
   * - clk_core
     - south
     - M5
     - 0.024
     - x 512.556
     -
     - 1
   * - up_tready
     - south
     - M5
     - 0.024
     - x 515.148
     -
     - 1
   * - up_tdata[319:256]
     - south
     - M5
     - 0.024
     - x 561.132 to 592.620
     - 0.480 to 0.528
     - 64
   * - up_tkeep[39:32]
     - south
     - M5
     - 0.024
     - x 593.148 to 596.652
     - 0.480 to 0.528
     - 8
   * - up_tdata[383:320]
     - south
     - M5
     - 0.024
     - x 688.812 to 720.300
     - 0.480 to 0.528
     - 64
   * - up_tkeep[47:40]
     - south
     - M5
     - 0.024
     - x 720.828 to 724.332
     - 0.480 to 0.528
     - 8
   * - up_tdata[447:384]
     - south
     - M5
     - 0.024
     - x 816.492 to 847.980
     - 0.480 to 0.528
     - 64
   * - up_tkeep[55:48]
     - south
     - M5
     - 0.024
     - x 848.508 to 852.012
     - 0.480 to 0.528
     - 8
   * - up_tdata[511:448]
     - south
     - M5
     - 0.024
     - x 944.172 to 975.660
     - 0.480 to 0.528
     - 64
   * - up_tkeep[63:56]
     - south
     - M5
     - 0.024
     - x 976.188 to 979.692
     - 0.480 to 0.528
     - 8
   * - cfg_in_tdata[31:0]
     - west
     - M4
     - 0.024
     - y 2.268 to 19.164
     - 0.528 to 0.576
     - 32
   * - cfg_in_tlast
     - west
     - M4
     - 0.024
     - y 19.692
     -
     - 1
   * - cfg_in_tready
     - west
     - M4
     - 0.024
     - y 20.220
     -
     - 1
   * - cfg_in_tvalid
     - west
     - M4
     - 0.024
     - y 20.796
     -
     - 1
   * - mgmt_clk
     - west
     - M4
     - 0.024
     - y 21.324
     -
     - 1
   * - rst_mgmt_n
     - west
     - M4
     - 0.024
     - y 21.852
     -
     - 1
   * - cfg_out_tdata[31:0]
     - west
     - M4
     - 0.024
     - y 22.428 to 39.276
     - 0.528 to 0.576
     - 32
   * - cfg_out_tlast
     - west
     - M4
     - 0.024
     - y 39.852
     -
     - 1
   * - cfg_out_tready
     - west
     - M4
     - 0.024
     - y 40.380
     -
     - 1
   * - cfg_out_tvalid
     - west
     - M4
     - 0.024
     - y 40.908
     -
     - 1
   * - scan_en
     - east
     - M4
     - 0.024
     - y 2.220
     -
     - 1
   * - test_mode
     - east
     - M4
     - 0.024
     - y 2.700
     -
     - 1
   * - scan_in[40:0]
     - east
     - M4
     - 0.024
     - y 3.180 to 21.852
     - 0.432 to 0.480
     - 41
   * - scan_out[40:0]
     - east
     - M4
     - 0.024
     - y 22.284 to 40.956
     - 0.432 to 0.480
     - 41
   * - VDD
     - vertical straps
     - M9
     - 1.600
     - x 38.040 to 988.040
     - 50.000
     - 20
   * - VSS
     - vertical straps
     - M9
     - 1.600
     - x 13.040 to 1013.040
     - 50.000
     - 21
