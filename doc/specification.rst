Upstream shared packet buffer
=============================

The upstream shared packet buffer takes Ethernet frames from the sixteen MAC ports of a PON OLT
switch-on-chip, stores them as 64-byte cells in one memory shared by every port, queues each frame in one of
eight classes, and sends the frames to the switch core over one 512-bit AXI4-Stream uplink. It is built in
ASAP7 for clk_core at 1.0 GHz at the SS corner (0.63 V, 100 C), with hold also closed at FF. The cell memory
is bit-sliced over eight hardened partitions (spb_slice), one for each pair of ports, and the control logic
sits in a spine along the south edge of the block (spb_top). Both levels come in revisions a0 and b0 from one
netlist.

What you see at the ports and registers, with every collision rule, is in the interface description
(doc/interface.rst). This document gives the structure, the budgets and how they were derived, the floorplan
and the clocking.

Data flow
---------

A frame enters on its port's 32-bit AXI4-Stream with its stated length in bytes in tuser. Frames of 64 to
2,048 bytes are accepted. The partition's staging FIFO takes the beats. At the fourth beat, or at tlast if
that comes first, a head request leaves the partition with the port, the class and the number of cells (the
stated length rounded up to 64 bytes). The class comes from the frame's 802.1Q priority through a per-port
table, or from the port's default class for an untagged frame. The spine admits or drops the frame, and the
answer is back in the partition six cycles after the request leaves. A dropped frame is emptied from the
staging FIFO without being sent, so a drop never stalls the port.

An admitted frame is cut into cells. Every partition sends at most one cell in each eight-cycle transpose
frame, from a 512-bit send buffer that takes a complete cell of either port when the frame starts. In cycle
t of the transpose frame, partition p sends byte 8k+t of its cell to partition k for every k. Seven of the
eight bytes cross the spine on seven 8-bit lanes out of each partition and seven in (448 wires in all), each
held in one spine register. The local byte is delayed by the same three registers. Every partition so
collects bytes 8k to 8k+7 of all eight cells of a transpose frame, and writes the eight 64-bit words at a
fixed lag, one a cycle, each at the address {bank, row} that the spine gave its cell. All eight slices of a
cell are written at one address in one cycle.

The dequeue reads one cell a cycle. The read command goes to every partition, and each returns its 64-bit
word to its uplink lane in the spine, so up_tdata[64k+63:64k] is slice k's word and byte b of up_tdata is
byte b of the cell.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Cell data
     - fakeram_256x64
     - 8 per partition, 64 in all
     - slice k of every cell, bank b in macro b of each partition
   * - Links
     - fakeram7_256x32
     - 1 per partition, 8 in all
     - the link word of every cell of bank k, in partition k

Both macros are single-port. The free-cell pool is kept per bank, and a cell is never allocated in the bank
that the read of the same cycle uses. If only the read's bank has a free cell, the read waits a cycle and the
write takes that cell. Admission never commits more than 2,048 cells, so a write always finds a cell. The
macros' Liberty views are typical only, so every figure that rests on them is an estimate, and each macro
instance carries a 10% derate. Each macro's clock is gated by its own accesses.

Queues
------

A class queue is one sequence of cells, frame after frame, striped over four chains. The link word of a cell
holds the address of the cell four places later in its queue, that cell's first-of-frame flag and, where it
starts a frame, the frame's length, source port and error flag. The spine keeps the next four cells of
every class in registers, so a chain is read at most once every four cycles, which covers the four-cycle link
loop. A frame is linked into its port's own chain as its cells are written and is spliced onto its class
queue when its last cell is written, so a class never interleaves the cells of two frames.

Every link write goes through the pending-link store, which issues at most one write to a link macro a cycle
and never in a cycle that macro is read. A link read of a word that is still pending takes it from the
store. A read issued in the splice's own cycle counts as already read, and the splice then writes the new
address straight into the class's head registers. A link read of one of a class's last four cells is tagged
at issue and its returning word is discarded. A cell returns to the free pool only after its read has been
issued and every write to its link word has reached the macro.

The queue manager is a memory-ordering protocol. It was model-checked (``make model``) before its RTL was
written, with one model of the messages and one of the spine pipeline cycle by cycle. Their scope and
findings are in `Model check`_.

Admission and XOFF
------------------

The spine keeps the committed cells of each port q(p) and of each class Q(c), the uncommitted cells U of the
whole buffer, and the shared pool S as a register of its own. S is U less the reserved minimums that ports
have not used. A frame of n cells from port p in class c is admitted from its reserve if q(p) + n is at most
R(p). The reserve write check keeps the unused reservations within U, so such a frame always has its cells
and U is not looked at. Otherwise it is admitted if n is at most S and both q(p) + n and Q(c) + n are at
most 2^a times S, with a programmable exponent a from -4 to +3 for each port and each class.

Up to sixteen heads arrive in one cycle, and they are judged in two steps. In the first cycle each head is
checked alone, and a head that fails is dropped at once and never charged. The heads that pass become
candidates, and their cells are summed in port order, from a start port that rotates every cycle, into
registered prefix sums for the shared pool and for each class. In the second cycle each candidate is judged
against the counters as they then stand, less the cells of the candidates ahead of it. The counters are
charged with every candidate's cells in that cycle and credited in the next for the candidates that were
dropped. A port's XOFF follows its committed cells after that credit, so a dropped frame never raises it.

A candidate that is dropped in the second step counts against the shared heads behind it in the same cycle
and against the shared heads of the next cycle, until its credit lands. This errs towards dropping and never
over-commits the pool. A reserve head is judged by its own reserve alone, so a charged candidate of another
port never takes a port's reserved minimum from it.

Budgets
-------

Staging depth
~~~~~~~~~~~~~

A port at full rate delivers one beat a cycle, so a 16-beat cell slot fills in 16 cycles. With both ports of
a partition loaded, each port gets every other send slot, one cell in 16 cycles, which matches its arrival
rate. A complete cell can therefore wait up to 8 cycles for the next transpose frame and 8 more while the
other port's cell goes first (the port that did not send last goes first), so its slot is free again at
most 16 cycles after it completed. In those 16 cycles the port fills its next slot. The floor is one slot
being filled plus one slot waiting, 31 beats of data rounded up to whole slots, which is 32 beats. The
admission answer is back by the tenth beat of a frame, well before its first cell is complete, so it adds
nothing. STAGING_DEPTH is a multiple of 16 and may be 32 or 48. The value in use and the reason are in
`Size`_.

Rate of frames that end part-way through a cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame starts a new cell, so an L-byte frame takes ceil(L/64) cells and ceil(L/4) beats. With both ports
of a partition loaded, each port sends one cell in 16 cycles, so a port of L-byte frames runs at

   rate(L) = min(1, ceil(L/4) / (16 x ceil(L/64)))

of its line rate. This is 53.1% at 65 bytes, 99.0% at 1,518 bytes, and 100% for every multiple of 64 bytes.

Admission latency
~~~~~~~~~~~~~~~~~

The answer must be in the partition within six cycles of the request. Cycle numbers count from the cycle in
which the request is on the partition's pin.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - H
     - request on the partition pin, captured by the spine's input register at the end of the cycle
   * - H+1
     - lone check of each head
   * - H+2
     - prefix sums over the candidates
   * - H+3
     - prefix sums folded into the terms of each compare
   * - H+4
     - decision against the counters, counters charged
   * - H+5
     - answer register, whose output is on the partition pin and is captured at the end of the cycle, and drop
       credit
   * - H+6
     - answer used by the partition

Link loop
~~~~~~~~~

A chain of a class is read at most once every four cycles, and the loop takes four:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - L
     - link command from a spine register, straight into the link macro (not registered in the partition)
   * - L+1
     - macro output, captured by the partition's output register
   * - L+2
     - link word on the partition pin, captured by a spine register
   * - L+3
     - next address chosen and registered as the next link command

Write and read pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The transpose frame strobe sets every partition's phase counter, so all partitions see a frame start in the
same cycle F. The byte picked in cycle F+t is in the partition's lane register in F+t+1, in the spine's lane
register in F+t+2 and in the receiving partition's pin register in F+t+3, so the last byte of a frame lands
in F+10. The collection is copied into a write holding register at the end of F+10. The write command for
the cell of source partition i is on the pins in F+10+i, and the macro is written in F+11+i. The next
frame's collection ends at F+18 and is copied at the end of F+18, after the last write of this frame has
read the holding register.

A read command on the pins in cycle R reaches the macro in R+1, and its word is on the rd_data pins in R+3.
Write and read commands leave the spine through the same number of register stages to every partition, so
the bank check made at issue holds at the macros.

Queue manager rules
~~~~~~~~~~~~~~~~~~~

The plan leaves some details open. The RTL and the models decide them as follows, counting from the cycle I
in which the dequeue issues a read (its read and link commands are on the partition pins in I+1).

* The write's bank is chosen in the same cycle as the read for the same pin cycle: the rotating preferred
  bank, or the next one if the read names it. The read waits only if a write is due and the read's bank is
  the only one with a free row.
* The preferred bank steps by one each cycle and by two once in every eight. A partition writes in a fixed
  cycle of each transpose frame, so its next cell goes to the next bank, and the cells of a port and of a
  class spread over all eight banks. A class is then never read from one bank alone after a stall.
* A frame is spliced in the cycle after its last cell's write command is on the pins. A read issued in the
  splice cycle counts as already read.
* A read is tagged when its class holds four or fewer unread cells, counted before that cycle's splice,
  which is the same as the cell being its chain's tail. A tagged link read is never sent to the macro.
* A pending link word counts as written when the store writes it to the macro, or when a link read takes
  it from the store. The lookup is in I+1, and the stored word replaces the macro's word in I+3.
* A cell returns to the free pool at the end of I+1, once its read has been issued and no write to its link
  word is pending. This is safe because reads and store writes to one link macro go down one in-order
  command path.
* A link return writes the class's head register at the end of I+3, so the next read of that chain is no
  earlier than I+4.
* When a splice word's predecessor is the cell read in the splice cycle, the word is stored and the head
  register is written a cycle later. If the read issued, the stored word is then dropped. No read of that
  chain can fall in between.
* The store holds 72 words and writes at most two a cycle, one to banks 0 to 3 and one to banks 4 to 7.
  Every link word is written once per allocation. At most four splice words are owed per open frame, 64 for
  sixteen ports, and pending plus owed words grow by at most one a cycle, so the peak is about 70 words.
  The worst case is every class tail in one bank while only that bank has free cells. This is an argument,
  not a proof. The highest occupancy seen in simulation is 46, and an assertion checks that the store never
  fills.
* Frames leave each class in the order of their last-cell write commands. Between classes, strict classes
  go first, highest class first, at frame boundaries. The weighted round robin turn holder keeps the turn
  until it has sent at least its weight in cells (a weight of 0 counts as 1), and the turn then passes to
  the next class up that has a frame. A frame spliced in the current cycle counts for the choice. A new
  strict flag or weight takes effect one cycle after the register is written.
* A read issues only when the uplink lane's occupancy plus the reads in flight is below six, the lane depth
  that covers the read round trip. Each lane keeps its cells in a six-entry store and sends the oldest
  through a multiplexer. up_tready passes one gate (with the lane's valid flag) into a register of each
  lane that holds the last cycle's pop. The lane keeps its read pointer and count as they were before that
  pop, reads the head at the kept pointer and at the next one, and the pop selects between them. The lane
  so moves a beat in the same cycle as up_tready, with no added latency, while no lane register has more
  than one gate behind up_tready, and every lane register takes the clock of the rest of the spine.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every south-edge port of the partition is registered beside its pin except the link command, so most of
each spine-to-partition cycle belongs to the spine's wire. Budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Reason
   * - port_* (north)
     - 450 ps
     - 550 ps
     - the block's 400 ps, plus 50 ps for the wire from the block's pin to the partition's pin
   * - rst_core_n
     - 450 ps
     - 550 ps
     - the reset also forces the MAC-side outputs low ahead of its pin register
   * - other south-edge ports
     - 750 ps
     - 250 ps
     - a pin register needs about 150 ps, and the spine gets up to half the block width of buffered wire
   * - lk_*
     - 550 ps
     - 450 ps
     - hold buffers, the macro's clock gate and its derated setup inside the partition
   * - every port in shift
     - 2.0 ns
     - 8.0 ns
     - as at the top

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 1.0 ns
     - partitions and the spine
   * - mgmt_clk
     - 3.2 ns, asynchronous to clk_core
     - configuration decoder at the west end of the spine

The modes are ``func`` and ``shift``. In shift both clock ports carry the 100 MHz scan clock, scan_en and
test_mode are 1, and every flop but the reset synchronizers is on a chain. Chains never mix clocks. Clock
gates are integrated clock-gate cells behind one wrapper, with scan_en on their test enable. Flops use
synchronous resets. Only the two reset synchronizers have an asynchronous reset, and in test_mode they pass
the pin reset through.

Each domain has its own reset. What each reset does at the ports is in the interface description. The
configuration crossing carries one register access at a time as a held request with a toggle through a
two-flop synchronizer, and the response returns the same way. Both halves are reset from rst_mgmt_n, the
core half through a copy synchronized to clk_core, so a core reset alone never replays a request. That copy
is asserted asynchronously, so it passes two plain clk_core flops before it resets the core half, and it
reaches the core half's flops only on a clock edge. In the same way each synchronized pin reset passes a
plain flop of its own clock before it resets any logic, so an asynchronous assertion stops at the
synchronizers.

The configuration decoder cannot tell whether the sender was in mid-packet when rst_mgmt_n fell. After every
management reset it discards the beats up to the first tlast and answers with a format error whose opcode,
count and address are 0, so the sender repeats that packet. In the same way the uplink receiver cannot see
that a core reset cut a frame, so after every core reset the queue manager sends a marker beat (no bytes
kept, tlast and the error flag set, length 0) before any frame.

Levels and floorplan
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Instances
     - Routing layers
     - Static IR share
   * - Partition
     - spb_slice
     - u_slice0 to u_slice7
     - M1 to M6, power pins on M6, no signal on M6 in the top's two bands
     - 1.0% of the supply
   * - Top
     - spb_top
     - one
     - M1 to M7, power on M8 and M9
     - 2.0% of the supply

The block is 1025.136 x 147.690 um in a0 (6.94:1, 151,402 um2) and 1025.136 x 142.020 um in b0 (7.22:1).
The eight partitions, each 122.688 x 102.330 um in a0 and 122.688 x 96.660 um in b0, stand in a row against
the north edge on a pitch of 127.680 um, each right under the pins of its two ports, with channels of
4.992 um. The spine fills the south 43.2 um. Its height is set by its horizontal wires (the 448 lane wires,
the commands and the read data), and the plan's 35 um overflowed in global routing with the spine's measured
95,000 cells. Over the partitions the top routes north and south on M7 and east and west on M6, in two bands
that each partition keeps clear of its own M6 wires (15.104 to 40.512 um and 56.704 to 86.400 um from its
south edge, where its M6 straps still run). The spine's own layers hold about 1,700 tracks across a line
north to south, and the admission puts about 2,050 nets across the busiest such line (run 65), so the bands
carry the rest. The configuration decoder sits at the west end of the spine, admission, queue manager, free
pool and scheduler at its centre, and each uplink lane under its partition next to its up_tdata pins. Each
partition's class-map writes pass a register of their own beside the lane, because the register block lies up
to 800 um from a partition's pins, so a write reaches the class map one cycle later than it would directly.

Inside a partition the staging FIFOs, class map and segmenter fill the north band. The eight data macros
stand in two rows of four, as mirrored pairs whose pin edges face a shared channel that holds their input and
output registers. The link macro stands at the south edge near the spine, east of the data macros. Macros are
placed from the south edge, so the b0 strip (21 rows, 5.67 um, 5.5% of the partition's height, taken for the
MAC cluster) comes out of the north band alone and moves no macro. South pins are placed from the south-west
corner and north pins by x, so both keep their x in b0. Utilization is the standard-cell area, fill left out,
over the core area outside the macros, 50% in a0 and 56% in b0, as routed.

The partition's outline follows from its routed cell area. The routed partition of the earlier outline
(112.32 x 107.19 um) held 3,168 um2 of standard cells, 54.3% of the 5,835 um2 outside its macros, because the
clock tree, hold buffers and repair add about 10% to the placed area. 50% needs 6,344 um2 outside the macros,
12,313 um2 of core with the macros' 5,969 um2. The partition is made wide and low, so that eight of them in a
row over the spine give a block of about 7:1: 122.688 um (71 steps of 1.728 um, a whole number of placement
sites and of M4 to M7 tracks) by 102.330 um (379 rows), 12,555 um2. The 21 rows of the b0 strip take 690 um2
of core away, which brings the same cells to 56%. The macros need 87.9 um of height from the south edge and
104.4 um of width, so they fit with a north band of 13.9 um in a0 and 8.2 um in b0, and a column of 17.2 um
east of the link macro.

clk_core enters at the south centre and runs along the spine on a balanced trunk to the clock pin at the
middle of each partition's south edge. Each partition builds its own tree, and the top balances its own
flops against the partitions' insertion delay as their timing views give it. mgmt_clk has a small tree at
the west end. VDD and VSS come from the chip's bumps every 50 um. The top grid is an M8 and M9 mesh, joined
through M7 to each partition's M6 straps and to the spine's own M5 and M6 straps. The 3% static drop is
shared as 1.0% inside a partition and 2.0% at the top, because the drops of the two levels add.

Model check
-----------

``make model`` runs two Murphi models of the queue manager with rumur (each cut at five minutes). Both check
that every cell has exactly one owner (free pool, port chain, class queue or a read in flight), that a link
word is written before it is read, that each class gives its frames whole and in order, and that nothing
deadlocks. An unexpected message in a state is an error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Messages
     - 2 classes, 2 ports, 2 banks of 2 rows, 2 chains, frames of 1 to 3 cells
     - 415,082
     - 36 s
     - pass
   * - Pipeline, cycle by cycle
     - 1 class, 1 writer, 2 banks of 3 rows, 4 chains, frames of 1 to 5 cells
     - 2,906,024
     - 163 s
     - pass

The pipeline model is the smallest in which the requests collide: two banks are needed before a read and a
write can share a cycle under the bank rule, four chain tails in two banks always put at least two splice
writes on one link macro (DR-2), and six cells reach the backlog of four cells plus one being written at
which DR-1 strikes. It holds the four chains, the four-cycle link loop, the pending-link store with its
bypass, one read and one write a cycle and the waiting read. Removing the splice-cycle rule deadlocks it (one
class, backlog of four, the fifth frame written in the cycle its first cell is read, so its chain stays empty
for good), removing the tag gives a splice into a head that is not empty, and removing the bypass reads a
link word before it is written. Each of these traces is a case of the testbench run ``backlog``.

What the models leave out:

* The pipeline model has one class and one port, no frame length, port or error fields and no scheduler, and
  its store always issues its lowest pending entry. The worst splice cycle (four splice writes and one cell
  write at once) needs nine cells and is not reached.
* The message model has no timing. Each link macro's command channel holds one command, so a store write
  waits until a read issued before it has been served. Data is a written flag, a frame is spliced in the step
  of its last enqueue, and admission only checks that a frame fits the free cells. It has no thresholds,
  reserves, XOFF, dropped heads, strict priority, weighted round robin, bank rule, errored or cut frames or
  resets.

The message model found one hazard that the plan leaves implicit: a cell can be freed once its read has
issued only because reads and store writes to one link macro pass through one in-order command path, so the
macro serves the read before any later write of the reused cell. Clearing the reused cell's old word at the
enqueue that reuses it gives a counterexample within a second.

Size
----

The first synthesis, at the slow corner with every Vt flavour allowed and registers kept by name, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Estimate in the requirements
   * - spb_slice (STAGING_DEPTH 48)
     - 10,991
     - 5,321
     - 876
     - 2.2%
     - about 25,000
   * - spb_top, spine logic only
     - 97,750
     - 21,594
     - 2,361
     - 6.4%
     - about 18,000 (the plan: about 30,000)

The partition is far below its estimate because its logic is mostly flops (staging slots, send buffer,
collection and holding registers) with little logic between them. STAGING_DEPTH is therefore 48, the largest
accepted value, which brings the partition nearest to 25,000 cells. Nothing was added to reach a size.

The spine is over three times the estimate. The queue manager takes about 46,000 cells and 13,300 flops (the
free-cell bitmaps, the 72-entry pending-link store with its lookup, the port chains, the class head and tail
registers and eight uplink lanes six cells deep), and admission about 44,000 cells, most of them in the
sixteen prefix sums and the per-port and per-class comparisons of the two-step judgement.

The planned sizes are these first figures, rounded up: 12,000 cells for the partition and 100,000 for the
spine. Sign-off holds each level's netlist to 1.5 times its planned size, buffers and ties aside. The
requirements' estimate of about 218,000 cells for the block (18,000 for the spine and 25,000 for each
partition) was made before any synthesis. The planned block is 196,000 cells (100,000 plus eight times
12,000), because the partitions came out at less than half their estimate and the spine at over five times
its own. No function was cut or padded to meet either estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis
     - Requirements' estimate
   * - spb_slice
     - 12,000
     - 10,991
     - about 25,000
   * - spb_top, spine logic only
     - 100,000
     - 97,750
     - about 18,000
   * - Block (spine and eight partitions)
     - 196,000
     - 185,678
     - about 218,000

RTL freeze
----------

The RTL was frozen at commit 8abf59c, after the fixes of the second review (DR-16 to DR-20), the registered
configuration bus and the lane counts prepared ahead of up_tready. Both levels of a0 were laid out and went
through the whole sign-off on it (runs 19 to 35 in runs/). Every later change to rtl/ gives, with the change,
the report, review finding or failing test that calls for it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - cd166a2
     - The uplink lane takes up_tready through one gate into a register of its own (the last cycle's pop),
       keeps its pointer and count from before that pop and reads the head at both pointers. The ports keep
       the same handshake, with no ready latency (interface description, Uplink), and the lane's clock delay
       buffers are gone.
     - The sign-off constraint audit of run 31 found 32 lane registers clocked up to 64.5 ps from the mean
       arrival at SS, against 50 ps. They were the lanes' count and valid registers, which the layout clocked
       two buffers late so that up_tready, arriving at 500 ps from the centre pin, could reach them. A proof
       of the new lane against the old one (make lane-proof) matches every port and register.
   * - 59d9a15
     - The shared pool takes each candidate's share, the cells by which it raises its port's claim past
       the reserve, so a frame admitted from its reserve leaves S as it was. The drops of a decision reach
       the next decision and lone check through credit registers added to the rooms, and QUEUED,
       UNCOMMITTED and SHARED_POOL show them credited from the second cycle after the decision. Shared
       admissions are held for seven cycles after a RESERVE write in place of four.
     - Two cases of frames lost near the shared-pool limit, with the same cause in the admission counters.
       A frame admitted from its reserve lowered S by its cells for seven cycles, so a shared head that
       fitted was dropped at spacings 1 to 7 behind it. A dropped candidate counted against S and Q(c) for
       two cycles after its credit was due, so a later head was dropped at spacings 1 to 6 where only 1 and
       4 may drop it. The testbench's spacing test covers both cases and a binding class limit at every
       spacing from -2 to +9. It fails on the RTL before this change and passes after it.
   * - 1120a19
     - The RESERVE write check reads the shared pool that the heads see in the cycle after the request
       (SHARED_POOL), in place of a pool that took off every cell charged since the claim sum. A check
       within eight cycles of an earlier reserve write is refused, where it was five, since the shares take
       that long to see a new reserve.
     - A raise of RESERVE(3) to exactly S (S = 40) while ports 1, 4, 5 and 6 send frames from their
       reserves was refused 59 times in 80: for about three cycles after each decision the check took off
       the cells of frames admitted from their reserve, which leave S as it was, and of dropped candidates
       after their credit was due. The testbench's reserve_raise run, in the sign-off bench's phase_reserve
       run, fails on the RTL before this change and passes after it.
   * - 212abff
     - The uplink's user lane loads its kept and next heads into registers a cycle ahead, from the pointer
       and count that its registers will hold, with a push forwarded where it lands on a head. up_tuser and
       up_tlast leave through the pop select alone. The data lanes are unchanged, and the ports keep the
       same handshake with no cycle added (interface description, Uplink).
     - The routed top of runs 96 and 97 missed setup at SS, and in a0 up_tuser missed its 550 ps output
       budget by 46.5 ps in sign-off's timing (run 96): the lane's read sat between its registers and the
       centre pins, 175 um away. A proof of the new lane against the direct lane (make lane-proof) matches
       every port in every cycle.
