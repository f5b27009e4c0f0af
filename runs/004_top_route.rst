First routed top and its stopped sign-off run
=============================================

The top was synthesized again on the RTL of the lane regions (95,592 cells), placed, given its own clock tree
along the spine, repaired at SS and FF, routed on M1 to M7 and merged with the eight routed partitions into
its GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - placement, ideal clocks
     - +2.7 ps / 0
     - not run
     - not run
     - not run
   * - clock tree, repaired
     - -44.4 ps / -0.45 ns
     - +16.9 ps
     - +153.4 ps
     - -4.9 ps
   * - global route
     - -249.8 ps / -47.0 ns
     - -0.9 ps
     - +141.5 ps
     - -7.2 ps
   * - global route, repaired
     - -133.9 ps / -8.57 ns
     - +23.0 ps
     - +114.4 ps
     - +2.6 ps
   * - detailed route, extracted
     - -41.4 ps / -0.43 ns
     - +22.7 ps
     - +153.4 ps
     - +2.9 ps

clk_core reaches the partitions' clock pins at 159 ps and the top's own flops at up to 642 ps, against the
255 to 313 ps that each partition adds inside, so the top's flops sit near the partitions' flops. The skew
among the top's own registers is about 115 ps although the tree builder was asked for 25 ps. The router
ended with no violation and no antenna fault. 3,318 hold buffers were added.

Three causes were found and fixed on the way. Buffers on the 808 north ports that only pass through to a
partition pin landed in the spine, 110 um from their ports, and cost up to 159 ps, so those ports get no
top-level buffer. Design repair on global routes buffered 45,000 nets and took setup from -0.49 ns to
-2.27 ns, so only timing repair runs there. Without the extraction rules the global-route estimate put the
top's flops about 200 ps late, and repair added 10,400 needless hold buffers; with them the routed result
went from -137.9 ps to -41.4 ps.

The worst routed paths are up_tready into the lanes' pointers and a clock gate (-41 ps, the hazard of review
finding DR-13) and the admission prefix sums (-15 to -20 ps). The configuration bus reaches the far partition
in one cycle over about 1 mm and was -486 ps in one global-route estimate.

The whole sign-off (build/signoff/spb_top-a0, -j 8) was stopped after 50 minutes, before its SS timing, DRC,
routing, power and IR checks finished. Lock, design, structure, equiv, placement, lvs, bench, grid and
coverage passed. rtl ran out of memory (19.7 GB in one process with 44 of 47 GB in use) and was killed.
crossings failed with 681 crossings that have no entry yet. The FF reports that were written show -4.9 ps of
hold from port_tlast[15] into u_slice7 on an unbuffered feedthrough, and up to 5.0 ns of slew on test_mode,
which runs unbuffered to all eight partitions. Every item stands in signoff/pending.
