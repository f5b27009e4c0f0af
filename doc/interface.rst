Interface description
=====================

The upstream shared packet buffer (spb_top) takes Ethernet frames from sixteen MAC ports on 32-bit
AXI4-Stream, admits or drops each frame at its head, and stores the admitted frames as 64-byte cells in one
memory of 2,048 cells shared by every port. Each frame is queued in one of eight classes and leaves whole on a
512-bit AXI4-Stream uplink, one cell a beat. Configuration packets arrive on a 32-bit stream on its own clock,
and every packet is answered on a second stream. The structure behind the ports, and the derivation of their
budgets, are in the specification.

Ports
-----

Every signal is sampled or driven on the rising edge of the clock in its row. The budget is the delay outside
the block in the functional mode, for inputs and outputs alike. In the shift mode every port has 2.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 8 6 10 24 10

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - clk_core
     - 1
     - in
     -
     - south, centre
     -
   * - rst_core_n
     - 1
     - in
     - clk_core
     - south, centre
     -
   * - port_tvalid, port_tlast
     - 16 each
     - in
     - clk_core
     - north, bit n for port n
     - 0.40 ns
   * - port_tdata
     - 512
     - in
     - clk_core
     - north, port n at [32n+31:32n]
     - 0.40 ns
   * - port_tuser
     - 224
     - in
     - clk_core
     - north, port n at [14n+13:14n]
     - 0.40 ns
   * - port_tready, port_xoff
     - 16 each
     - out
     - clk_core
     - north, bit n for port n
     - 0.40 ns
   * - up_tdata
     - 512
     - out
     - clk_core
     - south, [64k+63:64k] under partition k
     - 0.55 ns
   * - up_tkeep
     - 64
     - out
     - clk_core
     - south, [8k+7:8k] under partition k
     - 0.55 ns
   * - up_tvalid, up_tlast
     - 1 each
     - out
     - clk_core
     - south, centre
     - 0.55 ns
   * - up_tuser
     - 22
     - out
     - clk_core
     - south, centre
     - 0.55 ns
   * - up_tready
     - 1
     - in
     - clk_core
     - south, centre
     - 0.50 ns
   * - mgmt_clk
     - 1
     - in
     -
     - west
     -
   * - rst_mgmt_n
     - 1
     - in
     - mgmt_clk
     - west
     -
   * - cfg_in_tvalid, cfg_in_tlast
     - 1 each
     - in
     - mgmt_clk
     - west
     - 1.6 ns
   * - cfg_in_tdata
     - 32
     - in
     - mgmt_clk
     - west
     - 1.6 ns
   * - cfg_in_tready
     - 1
     - out
     - mgmt_clk
     - west
     - 1.6 ns
   * - cfg_out_tvalid, cfg_out_tlast
     - 1 each
     - out
     - mgmt_clk
     - west
     - 1.6 ns
   * - cfg_out_tdata
     - 32
     - out
     - mgmt_clk
     - west
     - 1.6 ns
   * - cfg_out_tready
     - 1
     - in
     - mgmt_clk
     - west
     - 1.6 ns
   * - scan_en, test_mode
     - 1 each
     - in
     -
     - east
     -
   * - scan_in, scan_out
     - 41 each
     - in, out
     - chain 40 on mgmt_clk, the others on clk_core
     - east
     -

Both resets are active low. They are asserted asynchronously and released through a synchronizer in the block.
In the functional mode scan_en and test_mode must be 0. Port n belongs to partition n/2 (rounded down), and
uplink lane k carries partition k's 64-bit slice of every cell. Scan is described in the integration notes.

Frame reception
---------------

A beat is taken on port n in every cycle in which port_tvalid[n] and port_tready[n] are both high. Byte 4m+j of
a frame is beat m, at port_tdata[32n+8j+7:32n+8j]. port_tuser[14n+13:14n] carries the frame's stated length L
in bytes and is read on the first beat of a frame only. The ports have no byte enable, so every frame arrives
as whole beats, and the bytes after L in its last beat are ignored.

The stated length sets the frame's cells, ceil(L/64), and the beat on which tlast is expected, beat ceil(L/4)
counted from 1. Lengths from 64 to 2,048 bytes are accepted. The table gives the outcome of every shape of
frame.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Frame
     - Outcome
   * - 64 <= L <= 2,048, tlast on beat ceil(L/4)
     - Judged at its head. If admitted, queued at length L.
   * - tlast early, on beat m < ceil(L/4)
     - Judged at its head. If admitted, queued at length 4m with the error flag, and counted in
       ERRORED. The cells it did not use are returned to the counters when its last cell is stored.
   * - tlast after beat ceil(L/4)
     - Judged at its head. If admitted, cut after beat ceil(L/4) and queued at length L with the error
       flag, and counted in ERRORED. The beats after the cut, up to and including tlast, are taken and
       discarded.
   * - L < 64 or L > 2,048
     - Dropped at its head and counted in DROPPED. It is never charged to any counter, and all its beats
       are taken and discarded.
   * - fewer than four beats
     - Judged at its tlast, with the port's default class. With a stated length of 64 or more it is an early
       tlast.

A frame is tagged when bytes 12 and 13 are 0x81 and 0x00 (beat 3, tdata[7:0] = 0x81 and tdata[15:8] = 0x00).
Its priority code point (PCP) is then byte 14 bits [7:5] (beat 3, tdata[23:21]), and its class is entry PCP
of CLASS_MAP(n), where entry i is bits [3i+2:3i]. An untagged frame, and a frame of fewer than four beats, gets
DEFAULT_CLASS(n). Only the tag protocol identifier 0x8100 is recognised.

The head of a frame is judged when its fourth beat is taken, or at its tlast if the frame is shorter. This
beat is the frame's request beat. The beats keep arriving while the answer is pending. An admitted frame is
cut into cells and queued in its class. A dropped frame's stored beats are discarded when its answer arrives, so its
slots are free for the next frame at once, and its remaining beats are taken and discarded as they arrive, so a drop never stalls the port. ADMITTED(n) and DROPPED(n) count
every answer.

A port has one head pending at a time, so the first beat of its next frame waits for the answer. If the
request beat is taken in cycle T, the next frame's first beat can be taken from cycle T+9 on. Only a frame of
fewer than twelve beats can therefore hold port_tready low before the next frame.

port_tready[n] is low only in these cases:

- The port's staging FIFO has no room for the next beat. It holds 48 beats as three slots of 16 beats, and
  every frame starts in a new slot.
- The next beat would start a frame while the port's head is pending.
- The core is in reset (see `Resets`_).

Admission
---------

The block keeps four counters of cells.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Counter
     - Meaning
     - Register
   * - q(p)
     - cells committed to port p
     - COMMITTED(p)
   * - Q(c)
     - cells committed to class c
     - QUEUED(c)
   * - U
     - uncommitted cells, 2,048 less every committed cell
     - UNCOMMITTED
   * - S
     - shared pool, U less the sum over every port of max(0, R(p) - q(p))
     - SHARED_POOL

An admitted frame of n = ceil(L/64) cells commits n cells to its port and class. The cells return one at a
time as they are read out towards the uplink, and the cells that a short frame did not use return when its
last cell is stored.

A head of n cells from port p in class c is admitted in either of two branches:

- from its reserve, if q(p) + n <= R(p)
- from the shared pool, if n <= S, q(p) + n <= 2^a(p) x S and Q(c) + n <= 2^a(c) x S

R(p) is RESERVE(p), a(p) is PORT_EXP(p) and a(c) is CLASS_EXP(c). The exponents run from -4 to +3 and are held
as 3-bit two's complement (4 to 7 stand for -4 to -1). The comparisons are exact, with no rounding of
2^a x S.

Up to sixteen heads can arrive in one cycle, and they are judged in two steps. First each head is checked
alone against the counters. A head that fails, or that has a stated length outside 64 to 2,048 bytes, is
dropped at once and never charged. The heads that pass are the candidates. They are taken in port order from
a start port that advances by one every cycle, wrapping from 15 to 0. Then each candidate is judged against
the counters as they stand at the decision, less the cells of every candidate ahead of it in that order,
whether that candidate is admitted or not. In the shared branch the cells ahead reduce S, and those of the
same class also add to Q(c). The reserve branch looks at the port's own reserve alone, which can never
over-commit because a reserve is only granted while the unused reservations fit in U. Every candidate is charged at the decision, and the cells of the candidates that were dropped
are credited back in the next cycle.

The lone check is made in the third cycle after the request beat is taken, and the decision in the sixth.
Count cycle 0 as the first cycle in which port_tready can be high after a core reset. The candidates whose
request beats were taken in cycle T are then ordered from port (T + 4) mod 16.

Cells are released and unused cells returned a few cycles after events that you cannot see at the ports. Near
a limit you can therefore predict the outcome of a head exactly only while no cell is being released. At every
moment the committed cells add up to 2,048 at most.

XOFF
----

port_xoff[p] is asserted when q(p) rises above PAUSE(p) and released when q(p) falls below RESUME(p). It follows
q(p) after the drop credit, so a frame that is dropped never raises it. port_xoff changes three cycles after
q(p). With RESUME(p) above PAUSE(p) it is high exactly while q(p) > PAUSE(p). With the reset values of 2,048 it
is never asserted. XOFF is advice to the MAC. A frame that arrives while it is asserted is judged as usual.

Uplink
------

Every cell leaves as one beat. Byte b of up_tdata (up_tdata[8b+7:8b]) is byte b of the cell, so byte 64i+b of
a frame is byte b of its beat i. The sideband is the same on every beat of a frame.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Value
   * - up_tlast
     - 1 on the last beat of a frame
   * - up_tkeep
     - all ones, except on the last beat, where bits [r-1:0] are ones and the rest zeros, with r = len mod
       64 (all ones if r = 0)
   * - up_tuser[13:0]
     - the queued length in bytes (1 to 2,048)
   * - up_tuser[17:14]
     - the source port
   * - up_tuser[20:18]
     - the class
   * - up_tuser[21]
     - the error flag (tlast early, or the frame was cut)

A beat moves in every cycle in which up_tvalid and up_tready are both high. up_tready takes effect in the
cycle it is high, with no ready latency, and a stalled beat holds up_tdata, up_tkeep, up_tlast and up_tuser
until it moves. While up_tvalid is low, up_tkeep and up_tuser are 0 and up_tdata is undefined. up_tvalid can fall between two
beats of a frame, but no beat of another frame ever comes between them. After every core reset the first beat
is a marker with up_tkeep 0, up_tlast 1 and up_tuser 0x200000, which closes a frame that the reset cut (see
`Resets`_). A frame's length is never 0, so the marker is never taken for a frame.

Frames leave in this order:

- Frames are never interleaved.
- Within a class, the frames of one port leave in the order in which they arrived. Frames of different ports
  in one class leave in the order in which their last cells were stored, which you should treat as free.
- At every frame boundary, if any class marked strict has a frame queued, the highest-numbered such class
  sends the next frame.
- Otherwise the other classes share the uplink by weighted round robin, counted in cells. The class that holds
  the turn sends whole frames until it has sent at least WEIGHT(c) cells in this turn, or has no frame left.
  The turn then passes to the next class in ascending order, wrapping from 7 to 0, that has a frame queued
  (the same class if no other has one), and that class starts a new turn. A weight of 0 counts as 1.
  A holder that runs out of frames while no class has one keeps its turn and the cells counted in it, and
  goes on with that turn if it has the next frame.
- Frames of strict classes neither count in nor end a turn. After a core reset class 0 holds the turn with
  no cell sent.

A class may exceed its weight in a turn by less than one frame, because a frame is never interrupted.

Throughput
----------

The block stores one cell and reads one cell every cycle. When every frame is a multiple of 64 bytes long,
all sixteen ports run at their full line rate (one beat a cycle each), port_tready stays high, and the uplink
moves a beat in every cycle in which up_tready is high and a frame is queued. The throughput target counts
those cycles, so the first frames of a run, before any cell is stored, do not lower it.

A frame that ends part-way through a cell still uses a whole cell. With both ports of a partition loaded, a
port of L-byte frames then runs at this share of its line rate:

   rate(L) = ceil(L/4) / (16 x ceil(L/64))

This is 53.1% at 65 bytes and 99.0% at 1,518 bytes. port_tready is low for the rest of the time. A port whose
partner port is idle runs at full rate for every length.

Configuration
-------------

Packets
~~~~~~~

cfg_in and cfg_out are AXI4-Stream interfaces of 32-bit words on mgmt_clk. A packet reads or writes a run of
consecutive registers. It starts with a header word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:30]
     - opcode, 01 write, 10 read
   * - [29:24]
     - 0 (ignored)
   * - [23:16]
     - count of registers, 1 to 16
   * - [15:0]
     - address of the first register

A write packet is the header and exactly count data words, with tlast on the last. A read packet is the header
alone, with tlast. The decoder takes one packet at a time. cfg_in_tready is low from the cycle after a
packet's tlast is taken until the last word of its response has been placed on cfg_out, and while the
decoder is in reset (see `Resets`_).

Outside a management reset every packet gets exactly one response packet, in the order of the requests. Its header holds the opcode,
count and address as received, the status in [29:28], and 0 in [27:24]. An ok read is followed by count data
words in address order. Every other response is the header alone. tlast is on the last word.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Status
     - Name
     - Cause
   * - 00
     - ok
     - every register of the run was accessed
   * - 01
     - address error
     - a register of the run is unmapped (a run past 0xFFFF included), is written but read-only, or is
       RESERVE written with a value above 2,048. Nothing is accessed.
   * - 10
     - format error
     - the opcode is 00 or 11, the count is 0 or above 16, or the packet's length does not match its
       opcode and count. The packet is taken up to its tlast, and nothing is accessed. The first packet
       after a management reset gets this status too, with opcode, count and address 0 (see `Resets`_).
   * - 11
     - refused
     - the core was in reset when a register was accessed, or a RESERVE write would leave the unused
       reservations above U. The run stops at that register, and the registers before it in the run
       stay written.

The format is checked first, then every address of the run, then each access as it is made. A write
packet is checked whole before its first register is written. The registers of a run are accessed
one at a time in address order, each in a clk_core cycle of its own, so a read run is not a snapshot.

Registers
~~~~~~~~~

Addresses count 32-bit registers. Unused bits read 0 and are ignored on write, and every address not in the
table is unmapped. Every register is reset by rst_core_n.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 12 12 32

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - [31:0]
     - 0x53504231
     -
   * - 0x0001
     - FREE_CELLS
     - RO
     - [11:0]
     - 2,048
     - cells not holding data
   * - 0x0002
     - UNCOMMITTED
     - RO
     - [11:0]
     - 2,048
     - U
   * - 0x0003
     - SHARED_POOL
     - RO
     - [11:0]
     - 2,048
     - S
   * - 0x0100 + 16p
     - RESERVE(p)
     - RW
     - [11:0]
     - 0
     - R(p) in cells, 0 to 2,048
   * - 0x0100 + 16p + 1
     - PORT_EXP(p)
     - RW
     - [2:0]
     - 0
     - a(p), signed
   * - 0x0100 + 16p + 2
     - PAUSE(p)
     - RW
     - [11:0]
     - 2,048
     - XOFF level in cells
   * - 0x0100 + 16p + 3
     - RESUME(p)
     - RW
     - [11:0]
     - 2,048
     - XOFF release level in cells
   * - 0x0100 + 16p + 4
     - DEFAULT_CLASS(p)
     - RW
     - [2:0]
     - 0
     - class of untagged frames
   * - 0x0100 + 16p + 5
     - CLASS_MAP(p)
     - RW
     - [23:0]
     - 0xFAC688
     - class of PCP i in [3i+2:3i] (reset: PCP i to class i)
   * - 0x0100 + 16p + 6
     - COMMITTED(p)
     - RO
     - [11:0]
     - 0
     - q(p)
   * - 0x0100 + 16p + 8
     - ADMITTED(p)
     - RO
     - [31:0]
     - 0
     - frames admitted, wraps
   * - 0x0100 + 16p + 9
     - DROPPED(p)
     - RO
     - [31:0]
     - 0
     - frames dropped, wraps
   * - 0x0100 + 16p + 10
     - ERRORED(p)
     - RO
     - [31:0]
     - 0
     - frames stored with the error flag, wraps
   * - 0x0200 + 16c
     - CLASS_EXP(c)
     - RW
     - [2:0]
     - 0
     - a(c), signed
   * - 0x0200 + 16c + 1
     - SCHED(c)
     - RW
     - [8], [7:0]
     - 0, 1
     - [8] strict priority, [7:0] WEIGHT(c) in cells
   * - 0x0200 + 16c + 2
     - QUEUED(c)
     - RO
     - [11:0]
     - 0
     - Q(c)

Resets
------

Each clock domain has its own reset, and each can be asserted and released alone. No port takes a transfer
while the logic behind it is in reset.

rst_core_n empties the buffer and returns every counter and every register to its reset value, the class maps
included. It leaves the configuration decoder alone. In the cycles around it you see the following, counting
rising edges of clk_core:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - What you see
   * - rst_core_n falls
     - Beats taken on the first and second edges after the fall are lost with the rest of the buffer.
       port_tready and port_xoff are low from the second edge, and up_tvalid from the third. A frame in
       progress on the uplink ends there without up_tlast.
   * - while rst_core_n is low
     - port_tready, port_xoff and up_tvalid stay low. cfg_in still takes packets, and every register access
       that reaches the core is refused.
   * - rst_core_n rises
     - Every part of the core leaves reset on the same edge. port_tready rises on the fourth edge at which
       rst_core_n is sampled high. Count one edge more if the release falls within the setup time of an
       edge.
   * - first cycle after the release
     - This is cycle 0, the first in which port_tready is high. Each port takes and discards every beat up
       to and including its first tlast, because its MAC may be in mid-frame. If the MAC was idle, its first
       whole frame is discarded in this way, even one whose first beat is taken in cycle 0, and it is
       counted nowhere. The frame after that tlast is received as usual. A register access that reaches the
       core from cycle 0 on is served.
   * - uplink after the release
     - The first beat on the uplink after every core reset, power-on included, is a marker: up_tkeep 0,
       up_tlast 1 and up_tuser 0x200000 (error flag set, length, port and class 0). It is offered from
       cycle 1 on, held until taken, and comes before any frame. The receiver closes and discards a frame
       that the marker ends, and otherwise ignores the marker.

rst_mgmt_n resets the configuration decoder and both halves of the crossing into the core. It leaves the
traffic, the counters and the registers as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - What you see
   * - rst_mgmt_n falls
     - cfg_in_tready and cfg_out_tvalid fall after the first edge of mgmt_clk, and a beat taken on that
       edge is lost with its packet. A packet being received is discarded and gets no response. A response
       in progress ends without cfg_out_tlast. The core half
       of the crossing is reset two clk_core edges after its synchronizer, on an edge, so an access that is
       being handed to the core passes whole or not at all. An access that has passed into the core
       completes there, so a write can take effect, but its answer is discarded.
   * - while rst_mgmt_n is low
     - cfg_in_tready and cfg_out_tvalid stay low. clk_core must run, because the core half of the crossing
       is reset on it.
   * - rst_mgmt_n rises
     - The decoder leaves reset on the third or fourth edge of mgmt_clk at which rst_mgmt_n is sampled
       high, and cfg_in_tready rises with it.
   * - first packet after the release
     - The sender may have been in mid-packet, so the decoder takes and discards every beat up to and
       including the first tlast. It answers with a header alone: opcode 00, status 10, count 0 and
       address 0. If the sender was idle, its first whole packet is discarded this way, so send one packet
       after every management reset (a read of one register serves) and repeat it when this answer comes.
   * - following packets
     - They are answered as usual. cfg_in_tready rises for the next packet once the core half of the
       crossing reports that it has left reset, at the latest on the eighth edge of mgmt_clk at which
       rst_mgmt_n is sampled high.

Collisions
----------

The table gives the outcome wherever two requests can meet on one address, counter or resource. Where the
order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - sixteen heads in one cycle
     - Two-step judgement as in `Admission`_. A head that fails alone never affects another head. Among the
       candidates, the ones earlier in the rotating order take the room first.
   * - heads in consecutive cycles
     - A head is judged against counters that include the charges of every earlier decision. The credit for
       a dropped candidate arrives in the cycle after its decision.
   * - charges, credits and releases of one counter in one cycle
     - All are applied together, and none is lost.
   * - both ports of a partition with a complete cell for the same transpose frame
     - The port that did not send last goes first. The other waits eight cycles.
   * - a write and a read wanting one memory bank
     - The read has the bank. The write takes a free cell in another bank. If every free cell lies in the
       read's bank (the buffer is nearly full), the read waits a cycle and the write takes the cell, so
       up_tvalid can fall for a cycle. A write and a read never share a bank in one cycle.
   * - a link write and a link read on one link memory
     - The read goes first and the write waits in the pending-link store. A read of a link word still in
       the store takes it from there. Nothing of this is visible at the ports.
   * - a frame's splice onto its class meeting the dequeue at the class's tail
     - A read issued in the splice's cycle counts as done, and the new frame's first cells go straight to
       the class's head registers. A link word read for one of the class's last four cells is discarded on
       return. At the ports the frames of a class leave whole and in order, and no cell is lost or repeated,
       at any backlog.
   * - configuration write during traffic
     - See below.
   * - configuration request during a core reset
     - Refused, as in `Packets`_. For a request that crosses near either edge of rst_core_n, refused and
       served are both correct. Every request gets a response.
   * - configuration request during a management reset
     - None is taken. An access already in the core completes, as in `Resets`_.
   * - traffic at a reset edge
     - As in `Resets`_.
   * - register read during traffic
     - Each register is read in one clk_core cycle. Counters that change every cycle give the value of that
       cycle.

A write has taken effect in the core before its response appears on cfg_out. You cannot see its exact
clk_core cycle at the ports, because the request crosses between the clocks asynchronously, so take the
response as the reference.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register written
     - Frames that see the new value
   * - PORT_EXP, CLASS_EXP, RESERVE
     - every head whose request beat is taken after the response. A head in judgement during the write can
       see either value, or the old one in its lone check and the new one at its decision.
   * - RESERVE
     - In addition, while the write is checked and until S has been recomputed with the new reserve, heads
       that need the shared branch are dropped. This lasts twelve clk_core cycles from the first cycle of the
       check, or five if the write is refused or leaves the value as it was. Heads within their reserve are
       judged as usual.
   * - PAUSE, RESUME
     - port_xoff follows the new levels before the response appears.
   * - DEFAULT_CLASS, CLASS_MAP
     - every frame whose request beat is taken after the response
   * - SCHED
     - every frame boundary after the response, except that the frames whose first beat is among the first
       six beats taken on the uplink after the response may still have been chosen with the old value. A
       frame in progress is never interrupted.

Partition interface
-------------------

Each partition (spb_slice, instances u_slice0 to u_slice7) serves ports 2s and 2s+1 as its local ports 0 and 1.
Its north edge carries the same port_* signals as the top for those two ports. Every south-edge port is
registered beside its pin, except the link command. The budget is the delay outside the partition's pin.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 45 16

   * - Port
     - Width
     - Dir
     - Meaning
     - Budget
   * - port_tvalid, port_tlast
     - 2 each
     - in
     - local port j at bit j
     - 0.45 ns
   * - port_tdata, port_tuser
     - 64, 28
     - in
     - local port j at [32j+31:32j], [14j+13:14j]
     - 0.45 ns
   * - port_tready, port_xoff
     - 2 each
     - out
     - registered
     - 0.45 ns
   * - rst_core_n
     - 1
     - in
     - synchronous, active low
     - 0.75 ns
   * - slice_id
     - 3
     - in
     - tied to s
     - 0.75 ns
   * - xf_sync
     - 1
     - in
     - transpose frame strobe
     - 0.75 ns
   * - xp_out, xp_in
     - 56 each
     - out, in
     - lane m ([8m+7:8m]) out to partition (s+1+m) mod 8, in from (s-1-m) mod 8
     - 0.75 ns
   * - hd_valid, hd_bad
     - 2 each
     - out
     - head request, length outside 64 to 2,048
     - 0.75 ns
   * - hd_class, hd_cells
     - 6, 12
     - out
     - [3j+2:3j] class, [6j+5:6j] ceil(L/64), 0 when bad; hd_bad, hd_class and hd_cells are 0 while
       hd_valid is low
     - 0.75 ns
   * - adm_valid, adm_accept
     - 2 each
     - in
     - answer to the port's pending head, 1 admit
     - 0.75 ns
   * - cd_valid, cd_port, cd_class
     - 1, 1, 3
     - out
     - descriptor of the cell sent in this transpose frame
     - 0.75 ns
   * - cd_first, cd_last, cd_err
     - 1 each
     - out
     - first and last cell of its frame, error flag on a last cell
     - 0.75 ns
   * - cd_len, cd_unused
     - 12, 6
     - out
     - on a last cell the queued length and the unused cells, else 0
     - 0.75 ns
   * - wr_valid, wr_addr, wr_src
     - 1, 11, 3
     - in
     - write command, {bank, row}, source partition of the word
     - 0.75 ns
   * - rd_valid, rd_addr
     - 1, 11
     - in
     - read command, {bank, row}
     - 0.75 ns
   * - rd_data
     - 64
     - out
     - this partition's word of the cell read, three cycles after its read command; undefined in other
       cycles
     - 0.75 ns
   * - lk_valid, lk_we, lk_row, lk_wdata
     - 1, 1, 8, 32
     - in
     - link command, not registered, drives the link memory of bank s
     - 0.55 ns
   * - lk_rdata
     - 32
     - out
     - link word read
     - 0.75 ns
   * - cb_valid, cb_addr, cb_data
     - 1, 2, 24
     - in
     - class table write, cb_addr = {local port, 1 for default class}
     - 0.75 ns
   * - xoff_req
     - 2
     - in
     - XOFF of each local port
     - 0.75 ns
   * - scan_en, test_mode, scan_in, scan_out
     - 1, 1, 4, 4
     - in, in, in, out
     - four clk_core chains
     - 0.75 ns

The table gives the cycle in which each value is on the partition's pins. F is the first cycle of a transpose
frame, as the partition's phase counter sees it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Cycle on the pin
   * - xf_sync high for frame F
     - F-2, once every eight cycles
   * - cd_* of the cell sent in frame F
     - F (cd_valid is 0 in a frame without a cell, and in the first frame after a reset)
   * - byte 8k+t of that cell, for partition k other than s
     - xp_out in F+t+1, xp_in of partition k in F+t+2
   * - write command for the cell of source partition i
     - F+10+i, and the memory is written in F+11+i
   * - read command
     - R, and rd_data in R+3
   * - link command
     - L, sampled by the memory at the end of L, and lk_rdata in L+2
   * - hd_* of a frame
     - H, two cycles after its request beat is taken on port_t*
   * - adm_valid, adm_accept
     - H+5
   * - cb_*
     - one cycle, the table is written at the end of the next
   * - port_xoff after xoff_req
     - two cycles later
   * - port_tready, port_xoff, hd_valid, cd_valid after rst_core_n falls
     - low from the second cycle in which rst_core_n is low

A write and a read in one cycle never name the same bank, and the link memory is never read and written in one
cycle.
