Runs 65 to 72: the reserve check, the spine's cut capacity and the partition's bank enables
==========================================================================================

This pass began on a fresh machine of the same kind (15 cores, 47 GB, 34 GB of swap from ``make memory``).
Every layout below was built from the committed flow at four placement threads and eight routing threads.

The reserve check
-----------------

A RESERVE raise that fits exactly was refused after reserve admissions. The check read a pool that took
off every cell charged since the claim sum, with no shares and no drop credit, so for about three cycles
after each decision it stood below S by the cells of frames admitted from their reserve and of dropped
candidates. The check now reads the pool that the heads see (SHARED_POOL) in the cycle after the request.
The shared heads are held from that cycle, and the drops of the last decision before it are still taken
off, so the pool read never stands above S while the check runs. The shares take up to seven cycles to see
a new reserve, so a check within eight cycles of an earlier reserve write is refused, where five were
enough for the claim sum alone. Each access on the configuration path takes over 60 clk_core cycles, so no
packet reaches that window.

The testbench's new run ``reserve_raise`` raises RESERVE(3) to S = 40 and lowers it again, 80 times, while
ports 1, 4, 5 and 6 send 64-byte frames from their reserves four cycles apart:

.. list-table::
   :header-rows: 1

   * - RTL
     - Raises refused
     - Frames admitted
   * - before the change
     - 59 of 80, BENCH FAIL
     - 2,538 of 2,538
   * - after the change
     - 0 of 80, BENCH PASS
     - 2,538 of 2,538

All 24 runs of ``tb/run_bench.sh`` pass on the changed RTL. The synthesized top (107,015 cells) is
EQUIVALENT to it, and the four-state reset check passes. The hold of the shared heads is unchanged: twelve
cycles from the first cycle of the check when the write is made, five when it is refused or leaves the
value as it was (interface description, Collisions).

Run 65: the top with both admission changes
--------------------------------------------

Placement of the changed RTL reached -150.4 ps (TNS -18.8 ns), and the clock tree's repair brought that to
-19.6 ps. The placed wire is 1.54 million um (1.43 million after the first, wire-length pass). Global
routing stopped on overflow::

    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 141% near
    (337.4, 37.6) um. With 48406 tracks over 115% ...
    [WARNING GRT-1285] 2052 nets must cross the edge of the area from (0.0, 0.0) to (381.3, 147.7) um,
    but at these settings the router counts 1680 tracks across it

So a vertical line through the spine has room for about 1,680 nets, since over the partitions the top
routes only on M7, which runs north and south. Counting the nets whose bounding box crosses each line, in
the placed DEF, with each unnamed cell given the module of the registers it connects to:

.. list-table::
   :header-rows: 1

   * - Placement
     - x = 250 um
     - x = 350 um
     - x = 381 um
     - x = 450 um
     - x = 550 um
     - admission's share at x = 381 um
   * - run 66, RTL of commit 90f41bc (before the admission mend)
     - 1,481
     - 1,682
     - 1,693
     - 1,769
     - 1,121
     - 1,015
   * - run 65, RTL with both admission changes
     - 1,609
     - 2,136
     - 2,073
     - 1,978
     - 1,768
     - 1,372
   * - run 67, run 65 with the admission's per-port registers held in port order
     - 1,869
     - 2,975
     - 2,440
     - 3,077
     - 3,559
     - 1,381

Run 66 is the RTL of 90f41bc placed with this commit's flow. Its placement met setup (+61.2 ps, wire
1.39 million um), and its layout routed in run 46 with its crossings already at the router's count. The
admission mend raised the admission's own crossings at the spine's busiest line by 357 nets (35%), most of
them in the class totals, the per-port credits (port_exp_room), the candidates' shares and the class
lookups of the decision. The queue manager's and lanes' crossings at that line are about 600 in both. The
admission must therefore lose about a quarter of its crossings, roughly 400 nets, before the spine can
route. Run 67 held each port's admission registers to a box 32 um wide in port order (x = 40 to 552 um,
above the lane regions). It pushed the queue manager aside and spread the admission from x = 10 to 789 um:
2.36 million um of wire, -444 ps, and more crossings everywhere. It is not committed.

Folding the drop credits into the rooms, which would take the credit adders off the compares, puts the
drop sums in front of the rooms' own arithmetic: the drop sums alone already miss setup by 135 ps at
placement (answer_cells to credit_class), so that path would miss by several hundred. No layout of this
pass reached detailed routing.

Run 68: the partition's mutants with the new bank check
-------------------------------------------------------

The partition's own testbench now drives its cell store: writes of the collected words, reads checked
three cycles later, and in cycles without a read a check that each data macro still holds the word it
last read. With bank_ce[1] held at 1 both runs fail (25 errors each, "rd_data ... from bank 1, which no
command named"); with it held at 0 they fail on the first read of bank 1. ``signoff run
signoff/spb_slice.toml -D rev=a0 --only mutants -j 4`` (32 minutes) then passed: 100% of the control
mutants (20 of 20) and 96.7% of all (29 of 30) caught, 80% and 93.3% by the top's bench alone. The
survivor holds u_stage0's len_bad at 0 where it sets len_good. len_good only enables the cut at the last
beat, from beat 16 on, and a frame with a bad length is dropped by its answer, which the staging sees
after at most eleven beats, so no bench that keeps to the interface can see it. It is listed in the
README.

On commit a20ee70, ``signoff run signoff/spb_slice.toml --only lock,design,bench,coverage -j 14`` passed
lock, design, bench (11 of 11) and coverage (3 of 3), as ``make ci`` runs them.

The check judges rd_data in cycles without a read, which the interface description leaves undefined. It
rests on each macro being clocked by its own accesses alone (specification, Memories).

Run 69: sign-off's RTL checks of the top
----------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only lock,design,bench,coverage,mutants -j 12`` on commit
ffc73f7. The sign-off bench holds at most twelve runs, so ``reserve_raise`` runs behind ``phase``
(``phase_reserve``). The first try put it behind ``config`` (``config_reserve``) and failed bench,
coverage and mutants on that run alone: ``reserve_raise`` resets the core at its start, while the last class
sweep of ``config`` was still in flight, so the frames of that sweep were classified after the reset
(``ERROR cycle 8608: frame 0/23 tuser length 64 class 1 error 0, expected 64 6 0``). Behind ``phase`` the
bench passes all 16 items (2,279 s). Line coverage is 99.6% and branch coverage 98.3%, and 100% of all
mutants (30 of 30, two set aside by the command's rule) and of the control mutants (20 of 20) are caught
(runs/signoff/spb_top-a0-rtl.txt). Mutant 26 is run 60's survivor, bit 0 of port 12's upper
room-plus-credit sum inverted, now caught by ``admission_spacing`` through the spacing test's fourth case.
Run 64, the same check started in the last pass, left no result on this machine; run 69 stands in for it.

Runs 70 to 72: two restructured compares, not committed
-------------------------------------------------------

Two changes that leave the function as it is were placed from the RTL of 1120a19, to see whether the
spine's crossings follow the admission's logic:

- Run 70: the lone check compares the head, scaled by the port's exponent, with port_total directly, in
  place of turning port_total into a limit by a right shift and a clip for each port. A head of n cells
  fits exactly when n x 2^k <= total, and a head of 0 cells is never sane, so the outcome is the same.
- Run 71: the decision compares each port's class term with all eight class totals and picks the bit of
  its class, in place of picking the class total and comparing once.
- Run 72: both.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Placement
     - Nets across x = 350 / 381 / 450 um
     - Global route
   * - 65 (reference)
     - 107,015 cells
     - -150.4 ps, 1.54 million um
     - 2,136 / 2,073 / 1,978
     - stopped on overflow at the first pass
   * - 70
     - 103,378 cells
     - -179.8 ps, 1.45 million um
     - 2,011 / 1,832 / 1,928
     - first pass ended (12% of the die over 115%, 37,842 tracks); clock tree +23.4 ps; -427.5 ps at SS on
       the global routes; after repair 1,823 nets across x = 381 um against 1,756 tracks, stopped
       (GRT-0232)
   * - 71
     - 102,899 cells
     - -371.1 ps, 1.49 million um
     - 1,957 / 1,894 / 2,030
     - not run
   * - 72
     - 108,605 cells
     - -446.6 ps, 1.58 million um
     - 2,058 / 1,972 / 2,028
     - stopped

Synthesis moves by 5% between these RTLs (102,899 to 108,605 cells), and the crossings move with it, so
one placement of each does not rank them. Run 70's first global route ended where run 65's stopped, and
its change shortens the path from the credit register to the candidates, but after repair it still needs
about 70 fewer nets across the spine. None of these reached detailed routing.
