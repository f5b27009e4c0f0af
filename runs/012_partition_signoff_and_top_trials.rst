Runs 61 to 64: the partitions signed off on the mended RTL, two more top placements
=====================================================================================

Run 61: partition sign-off on the mended RTL
--------------------------------------------

``signoff run signoff/spb_slice.toml -D rev=REV --record -j 4`` for a0 and b0 side by side, on commit
8a1f53f (the mended RTL of 59d9a15 and the testbench of 5a1967a), with partition layouts identical to run
48's (``make final-slice`` found every stage up to date). Both ended SIGNOFF PASS: a0 with 28 checks, b0
with 29 (runs/signoff/spb_slice-a0-run61.txt and spb_slice-b0-run61.txt). ``--record`` wrote every figure to
runs/signoff.csv, so the four figures that b0's row lacked in run 60 are now there, and a0's slack, power
and wire figures are those of this run (setup +20.5 ps, hold +2.9 ps, 19.8 mW).

Both runs caught 96.7% of all mutants and 95% of the control mutants. The surviving control mutant holds
bank_ce[1] of the partition at 1. It is listed in the README and has no new test yet.

Runs 62 and 63: two more placements of the mended top
-----------------------------------------------------

Both started from the committed top's synthesis (102,470 cells) and partition views, at four threads. The
committed top's placement (the state of run 55) was read first: the admission's registers spread from
x = 14 to 751 um (median 172), against 74 to 593 (median 246) in a placement of commit 90f41bc made for
comparison, and the placed wire grew from 1.52 to 1.97 million um. Counting the nets whose bounding box
crosses a vertical line gave 2,423 at x = 450 um and 1,950 at x = 550 um, against 1,720 and 1,051 for
90f41bc. The timing-driven second pass of global placement took the wire from 1.45 to 1.82 million um,
where 90f41bc went from 1.27 to 1.39 million, while its slack stood at -345 to -750 ps (90f41bc: -108 to
-187 ps). Without wires, no path of either RTL fails setup at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (not committed)
     - Placement
     - Global route
     - Outcome
   * - 62
     - the admission's cells (41,078, found from the registers named u_adm through nets of up to 32 pins;
       its statistics counters left free) held to a region at x = 60 to 460 um
     - 2.38 million um of wire, routing estimate at 11 times the target in the worst 1%, -1,521 ps
     -
     - stopped at placement
   * - 63
     - the second pass of global placement driven by routability alone, not by timing
     - 1.39 million um of wire (as 90f41bc), -480 ps after repair
     - -468 ps, 36,329 tracks of overflow, -344 ps after repair
     - stopped in detailed routing

The region packs the admission so tightly that its own wires overflow the spine's height. Leaving timing
out keeps the wire at 90f41bc's length but does not bring overflow down. So it is not the total wire that
crowds the spine but where the admission's wires cross it: the credit and total logic that the mend added
is spread along the spine with the ports that it serves. What is left to try is in the RTL. The worst paths
at placement start at the broadcast credit register (credit_pool, six buffers before its first gate), the
pool's base (room_port) and the drop sums (credit_class).

Run 64: the top's mutant check with the fourth spacing case
-----------------------------------------------------------

``signoff run signoff/spb_top.toml -D rev=a0 --only mutants -j 12`` was started at 14:45 UTC to confirm
that the fourth spacing case catches the survivor of run 60. It had not ended at this commit.
