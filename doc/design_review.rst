Design review
=============

The architecture was reviewed before any design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported only faults that they could show. Every finding
below is fixed in the specification. The last column names the test or run that covers it, and whether that
test has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 9 40 35 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - One class at full rate with a backlog of four cells. The splice writes the link word of a cell in the
       cycle that the dequeue reads it, the read misses the pending write, and a frame is lost. At a backlog
       of one, a stale link return overwrites the head register that the splice has just set.
     - A read issued in the splice's own cycle counts as already read, and the splice then goes to the head
       registers. Link reads of a class's last four cells are tagged at issue and their returns discarded.
     - Pipeline model of the queue manager. Testbench run ``backlog`` (backlog of 0 to 5 cells in one class).
   * - DR-2
     - serious
     - A splice whose four chain tails lie in one bank puts several writes into one single-port link macro in
       one cycle, so one is lost.
     - Every link write goes through the pending-link store, which issues at most one write to a macro a
       cycle and never in a cycle that macro is read. Its depth follows from the worst case, and an
       assertion checks that it never fills.
     - Pipeline model. Store assertion in every testbench run. Testbench run ``backlog`` (four-cell frames
       of one class).
   * - DR-3
     - serious
     - Fifteen heads of class 1 fail their threshold and port 15's head of class 7 behind them is dropped,
       because it was judged as though the fifteen had been admitted.
     - Two-step judgement. Each head is first checked alone and dropped without a charge if it fails. Prefix
       sums run only over the candidates, from a start port that rotates every cycle.
     - Testbench run ``admission`` (sixteen aligned heads, fifteen over threshold, the last admitted).
   * - DR-4
     - serious
     - Judging head 15 against the reserve-dependent draws of fifteen lower heads in one cycle takes about
       1.2 ns at SS against 0.92 ns available.
     - The shared pool is a register of its own, the prefix sums are registered a cycle ahead of the
       decision, and dropped candidates are credited through a registered sum.
     - Placed timing of the admission paths at SS (runs/ record of the first placement of the top).
   * - DR-5
     - serious
     - With every reserve at 0, port 0 takes 1,821 cells. A reserve of 512 is then written for port 5, which
       is admitted 512 more cells, so a write finds no free cell.
     - The reserve branch also needs the frame to fit in the uncommitted cells. A RESERVE write that would
       leave the unused reservations above the uncommitted cells is refused and changes nothing.
     - Testbench run ``admission`` (reserve raised near full). Assertion that committed cells never exceed
       2,048.
   * - DR-6
     - serious
     - A frame dropped at its threshold is charged for one cycle, lifts the port's count above its pause
       level, and the hysteresis then holds XOFF.
     - XOFF follows the committed cells after the drop credit. Frames outside 64 to 2,048 bytes are dropped
       at the head and never charged.
     - Testbench run ``xoff`` (dropped frame just above the pause level).
   * - DR-7
     - serious
     - A management reset after an odd number of requests makes the core half see a toggle and replay a
       request. A core reset alone replays the last write into reset registers.
     - Both halves of the crossing are reset from rst_mgmt_n only, the core half through a synchronized copy.
       Held data has no reset. cfg_in_tready stays low until the core half has left reset. A request during
       a core reset is refused.
     - Testbench run ``resets`` (each reset alone, mid-traffic, with a request in
       the first cycle after release).
   * - DR-8
     - serious
     - With a plain staging FIFO, two ports of one partition starting 64-byte frames in phase leave one
       port's tready low for seven cycles at depth 32.
     - A 512-bit send buffer takes the cell when its slot starts. The depth floor of 32 beats is derived in
       the specification.
     - Testbench run ``phase`` (offsets 0 to 15 between the two ports of one partition).
   * - DR-9
     - moderate
     - With three registers on a lane, the last byte of a transpose frame arrives after the first words of
       that frame would be written.
     - Writes run at a fixed lag of ten cycles after the frame starts, with a collection register and a
       write holding register, and the local byte is delayed by the same three stages.
     - Testbench run ``workload`` (data checked on every cell from every port at full rate).
   * - DR-10
     - moderate
     - Both ports of a partition sending 65-byte frames run at 53% of line rate, not "now and then" slower.
     - The specification states the rate ceil(L/4) / (16 x ceil(L/64)).
     - Testbench run ``rate`` (65 and 1,518 bytes against the formula).
   * - DR-11
     - moderate
     - After a core reset in mid-frame the MAC continues its frame, whose next beat is taken as a head. A
       runt of under four beats never sends a head request.
     - After a core reset each port discards beats up to its first tlast. The head request leaves at the
       fourth beat or at tlast. Stated lengths under 64 or over 2,048 bytes are dropped at the head.
     - Testbench runs ``resets`` and ``frames``.
   * - DR-12
     - moderate
     - The spine's storage is 11,000 to 13,000 flops, so the top cannot be 18,000 cells.
     - The top is estimated at about 30,000 cells. The first synthesis gives the real figures.
     - First synthesis record in runs/.
   * - DR-13
     - moderate
     - up_tready reaches the far lane in about 540 ps with RVT repeaters against 470 ps available.
     - up_tready drives only the lanes' read pointers, and lane data leave through a multiplexer, over a
       buffered trunk with SLVT repeaters.
     - Placed and routed timing of up_tready at SS (runs/ record).
   * - DR-14
     - moderate
     - "56 lanes of 8 bits" read literally gives 3,584 wires.
     - Seven 8-bit lanes out and seven in per partition, 448 wires, one spine register each.
     - Pin count of the partition's abstract and the top's lane register count (first placement record).
   * - DR-15
     - moderate
     - The macros' Liberty gives about 2.8 mW each with a free-running clock, and the analysis adds its own
       figure on top. The macros' 50 ps hold exceeds a scan flop's clock-to-output at FF.
     - Each macro's clock is gated by its accesses. Macro inputs get hold delay, and the channels are sized
       for it.
     - Power, IR and FF hold figures of the first full sign-off run.

Second review
-------------

A second review of the plan worked five more cases through it. Each held for the plan as written, and each
now has a directed testbench run that was seen to fail on the RTL before its fix (or, for DR-17, to pass on
the design as it stood).

.. list-table::
   :header-rows: 1
   :widths: 6 9 40 35 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - serious
     - With 104 uncommitted cells and R(0) = 4, four 32-cell candidates are charged 128 cells and the fourth
       is dropped. Port 0's 4-cell head, judged a cycle later, fails the uncommitted check and is dropped
       although its reserve holds it.
     - A reserve head is judged by q(p) + n <= R(p) alone. A dropped candidate counts against the shared
       heads behind it and in the next cycle until it is credited, which the specification now states.
     - Testbench run ``candidates``. Reference model test of the same case.
   * - DR-17
     - serious
     - If banks were taken in strict rotation, partition p would always write in cycle p of the transpose
       frame, so each class would fill one bank. After an uplink stall each read of that class would then
       meet a write in its bank, and the uplink would run at about half rate.
     - The preferred bank steps by two once in every eight cycles, so a partition's cells and a class's cells
       spread over all eight banks. The specification states the rule.
     - Testbench run ``refill`` (throughput after a stall has filled the buffer).
   * - DR-18
     - serious
     - rst_mgmt_n alone in mid-packet. The sender resumes with the next data word, which the freshly reset
       decoder takes as a header, and an unrelated register is written.
     - After every management reset the decoder discards beats up to the first tlast and answers with a
       format error of opcode, count and address 0, so the sender repeats the packet.
     - Testbench run ``cfg_cut`` (reset after every beat of a three-register write).
   * - DR-19
     - serious
     - The crossing's core-half reset is asserted asynchronously and feeds the core half as a synchronous
       reset, so a fall just before a clk_core edge can load only part of a register write.
     - The synchronized reset passes two plain clk_core flops before it resets the core half, and each pin
       reset passes a plain flop of its own clock before it reaches any logic.
     - Testbench run ``cfg_cross`` (the core-half reset changes only on a clk_core edge, and a write cut by
       the reset lands whole or not at all). Sign-off crossing check.
   * - DR-20
     - moderate
     - A core reset cuts a frame on the uplink. The switch core still waits for tlast and joins the cut
       frame's first beats to the next frame.
     - After every core reset the first uplink beat is a marker (up_tkeep 0, up_tlast 1, error flag set,
       length 0), and the receiver discards a frame that it closes.
     - Testbench run ``uplink_cut``.

Status
------

The table below names, for each finding, the test or run on the final design that covers it: the RTL of
commit cd166a2, the testbench of commit 6d3d107, and the layouts of runs 39 and 48 (partition) and 46 (top)
in the final outline. Every testbench run passes on that RTL (`tb/run_bench.sh`, 22 of 22, 32 s; again 22 of
22 in this pass, 25.5 s of simulation), and the store assertion never fires. Both Murphi models passed on the queue manager, whose RTL has not changed since.
Runs are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - ID
     - On the final design
     - Result
   * - DR-1, DR-2
     - Pipeline model; testbench runs ``backlog`` and ``full_buffer``; store assertion in every run
     - pass
   * - DR-3, DR-5
     - Testbench run ``admission``; committed-cell assertion
     - pass
   * - DR-4
     - Routed timing of the admission paths at SS (run 46): sign-off's timing of the routed top
       (run 48, partial) and flat timing with the partitions' netlists (+7.3 ps at SS)
     - pass: in sign-off's timing at SS (partial run) the worst admission paths, from the prefix sums' registers to the judge stage, have +12.7 ps; the worst of the block is +3.6 ps, up_tready to a lane's pop register
   * - DR-6
     - Testbench runs ``xoff`` and ``xoff_reset``
     - pass
   * - DR-7, DR-11
     - Testbench runs ``resets`` and ``frames``; the partition's ``slice_resets``
     - pass
   * - DR-8
     - Testbench run ``phase``
     - pass
   * - DR-9, DR-10
     - Testbench runs ``workload`` (100.00%) and ``rate``
     - pass
   * - DR-12
     - Sign-off size check of the top (run 48, on run 46's layout): 97,240 logic cells against 1.5 times the
       planned 100,000; partition 10,810 against 1.5 times 12,000 (run 48)
     - pass
   * - DR-13
     - Routed timing of up_tready and up_tdata at SS (run 46): each lane takes up_tready through one gate
       into its own register; in sign-off's timing of run 48 up_tready to a lane's pop register is the
       worst setup path, at +3.6 ps, and up_tdata meets its output budget
     - pass (sign-off timing, partial run 48)
   * - DR-14
     - The partition's abstract has 112 lane pins (56 out, 56 in) and the top holds 448 lane registers
       (run 46)
     - pass
   * - DR-15
     - Partition sign-off (run 48): 19.8 mW at TT, 0.29% static drop, +2.9 ps hold at FF; the top's power
       and drop from sign-off's power and ir checks on run 46's layout (run 48, partial): static drop 1.28% on VDD and 1.23% on VSS against the top's 2% share, 1.57% with the partition's against 3%
     - pass (the top's figures from a partial run)
   * - DR-16
     - Testbench run ``candidates``; reference model test; the faults check of the top's configuration
     - pass (faults check in the top's whole run)
   * - DR-17
     - Testbench runs ``refill`` (100.00%), ``stall_sweep`` and ``ready_random``
     - pass
   * - DR-18
     - Testbench run ``cfg_cut``
     - pass
   * - DR-19
     - Testbench run ``cfg_cross``; sign-off crossing check of the routed top (run 48 on run 46's layout,
       9 of 9)
     - pass
   * - DR-20
     - Testbench run ``uplink_cut``
     - pass
