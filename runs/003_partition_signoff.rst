First routed partition and its sign-off
=======================================

The a0 partition went from placement through its clock tree, setup and hold repair at SS and FF, global and
detailed routing, fill and the GDS merge, and the whole sign-off ran on it once. The netlist was the
partition's synthesis of run 9 (10,810 cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
   * - placement
     - +93.6
     - not run
     - not run
     - not run
   * - clock tree, before repair
     - +15.5
     - -45.9
     - +122.2
     - -47.8
   * - clock tree, repaired
     - +20.8
     - +19.3
     - +118.9
     - +13.9
   * - global route, repaired
     - +19.8
     - +31.1
     - +118.1
     - +7.5
   * - detailed route, extracted
     - +19.2
     - +32.0
     - +119.8
     - +8.9

The tree has 204 buffers from the clock pin at the middle of the south edge. Each macro's clock comes from
its own clock gate, a leaf of the register tree. Hold repair added 1,760 buffers, most of them on the macro
inputs, whose 50 ps hold exceeds a scan flop's clock-to-output at FF, and 460 port buffers were added for the
sign-off's rule that every port has one. Global routing had no overflow.

Sign-off (build/signoff/spb_slice-a0) passed 24 checks, among them slack (setup +10.9 ps, hold +3.7 ps),
clocks (254 ps latency, 19.2 ps skew, 30.3 ps clock slew), electrical, ir (0.25% against the partition's 1%
share), power (20.0 mW, 11.8 mW of it the macros with the specification's analysis figures), drc, lvs,
coverage (100% of lines and branches) and mutants (86.7% and 80%). Four failed::

    fail  gatesim    synth/test=workload: fails from seed1, seed2, ones:
                     %Error: spb_qm.sv:707: Assertion failed in spb_tb.dut.u_qm
    fail  structure  unread_input: 1 unread inputs not listed under [[allow]]: test_mode
    fail  routing    rules/Metal_Spacing/M4: 4 in routing/violations.txt
    error record     runs/signoff.csv has no row for spb_slice-a0

The four M4 markers sit where the two macro rows abut: the lowest pin of each north macro is 48 nm above its
edge, and wide M4 beside the obstruction of the macro below needs 72 nm. The rows are now 0.096 um apart, and
a trial layout with that gap routed with no marker. The gate-level runs failed on the spine's RTL assertions,
which fired at the first clock edge from a random start before any reset had acted; the assertions now wait
for a reset. The partition has no reset synchronizer, so test_mode has no load inside it, and it is listed as
an allowed unread input. The record row is written by the next run.

After the run the setup margin of the repairs was raised from 10 to 20 ps, because sign-off read about 6 ps
less setup than the flow's own extraction on the spine input pins. The layout checks alone then gave setup
+16.9 ps and hold +10.6 ps.

Second run
----------

With the rows 0.096 um apart, the reset-gated assertions and the allowed test_mode, the partition was rebuilt
from synthesis and signed off again with ``--record`` (build/signoff/spb_slice-a0, figures in
runs/signoff.csv). 25 checks pass, routing now among them with no marker, setup +6.5 ps and hold +11.4 ps.
Two fail::

    FAIL  electrical   slew/func/SS: 16 pins over; worst rebuffer9/A 0.4853 ns (at most 0.32)
    FAIL  gatesim      6 of 12 items passed
            fail final/test=workload: fails from seed3: %Error: spb_qm.sv:722: Assertion failed

The slew misses are all on the scan_en tree, which now also feeds the test enables of the 867 inferred clock
gates. The functional SDC holds scan_en at 0, and that case analysis hides the net's fanout from the design
repair, so one timing-repair buffer drives 27 others. The fix is to repair scan_en and test_mode as live nets
in the placement stage.

The gate-level miss is in the spine's RTL assertions again: from random start 3 the reset pipeline read low
at the first edge and released at the second, so the first fix (checks enabled by any reset) let them fire
on random state at 2 ns. The checks now wait until the reset has been low for four cycles in a row. Both fixes
are written and neither has been rerun.
