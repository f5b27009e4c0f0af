Release 1.0
===========

Status
------

Release 1.0 is **not made**. It is to be the commit from which one clean ``make signoff`` signs off both
levels of both revisions. The partition is signed off in both revisions on its layout with the M6 bands
(SIGNOFF PASS, runs 87 and 88); the top is not, in either. The open items below stand between it and the release, each with its figure and the
run that gave it (records in runs/, run 45 on in runs/010_routability_closure.rst to
runs/015_top_setup_causes.rst).

Contents
--------

For each revision (a0, the full outline; b0, the outline less the MAC cluster's north strip of 5.670 um) and
each level (the partition spb_slice and the block spb_top), ``make handoff REV=a0`` or ``REV=b0`` collects in
build/handoff/REV:

- the GDS (the partition's merged with its cells and memories; the block's with the partitions' GDS);
- the LEF abstract;
- Liberty timing views at SS, TT and FF, each written in a session of its own with one corner loaded, from
  the routed database (the partition's are those that the block's layout, sign-off and flat timing read);
- the final netlist;
- SPEF for each corner, taken only from a sign-off run that extracted the current routed layout;
- the SDC of the functional and the scan shift mode.

It fails, and names the view, when any view is missing. How to integrate the block, for both revisions, is
in the integration notes; the ports and registers are in the interface description.

Rebuilding
----------

From a clean checkout on a machine with the tools that the README lists::

    make signoff REV=a0      # memory step, both levels to GDS, the sign-off runs and the project checks
    make signoff REV=b0      # b0 from the routed a0 netlists (needs the a0 layouts of the same checkout)
    make pin-compare         # b0's pins and outline against a0's, at both levels
    make handoff REV=a0
    make handoff REV=b0

``make signoff`` writes the start and length of each step to build/signoff/times-REV.txt.

Open items
----------

- **Top setup on the mended admission.** The admission counters were mended after the layouts (commit
  59d9a15). Since the partitions keep two M6 bands for the top's east-west wires, the mended top routes with
  no router violation, but it misses setup at SS: by 79.7 ps in sign-off's timing in a0 (run 96, 118.3 ps
  in the flow) and by 110.9 ps in b0 (run 97), and up_tuser's output budget by 46.5 ps in a0. On the
  failing admission paths the logic between registers alone takes 510 to 790 ps of the period (runs/015).
  Every other item on
  the top below refers to the layouts of runs 46 and 47, which are of the RTL before the mend, and must be
  run again on a layout of the mended RTL that meets setup.
- **Top a0, whole sign-off.** No whole run has ended on the layout of run 46. The run with five times the
  time-outs passed lock, design, size, structure, crossings, equiv, placement and lvs before it was stopped
  (run 48). In runs of some checks only, slack (worst setup +3.6 ps at SS, worst hold +7.2 ps at FF),
  corners, parasitics, power, ir (1.28% on VDD), grid and macros pass, and electrical passes but for the
  port buffer item below; routing passes; mutants pass at 93.3% and 100%.
- **Top b0, whole sign-off.** None has run. In runs of some checks only on the layout of run 47: slack (worst
  setup +0.5 ps at SS, worst hold +10.0 ps at FF), corners, parasitics, power, ir (1.49% on VDD), grid and
  macros and routing pass, and electrical but for the port buffer item.
- **Partitions.** Signed off in both revisions with the bands (runs 87 and 88, whole runs with ``--record``);
  the release's clean ``make signoff`` must pass them again.
- **RTL check at the top** (a fault of the command, row in signoff/pending): the read of the top's RTL outlasts
  the default time-out; ``make equiv-routed-top`` stands in, EQUIVALENT on both revisions.
- **Constraint audit at the top** (clocks, sdc, constrained, exceptions; a fault of the command, rows in
  signoff/pending): its stand-in, the four checks alone with five times the time-outs (about 3 h 20 min),
  has not been run on the layouts of runs 46 and 47; the port clock limit (50 ps from the mean arrival) is
  therefore not confirmed on them.
- **Port buffers at the top** (a fault of the command, row in signoff/pending): 806 MAC port bits in a0 and
  804 in b0 counted as unbuffered; ``make port-buffers`` stands in and passes on both.
- **One clean make signoff** of the release commit, for each revision, has not been run.
- ``make handoff REV=a0`` and ``REV=b0`` collected every view of both levels (run 48); the tops' SPEF come from runs of some checks only.
