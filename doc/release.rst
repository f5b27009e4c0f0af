Release 1.0
===========

Status
------

Release 1.0 is **not made**. It is to be the commit from which one clean ``make signoff`` signs off both
levels of both revisions. The partition is signed off in both revisions on its layout with the M6 bands
(SIGNOFF PASS, runs 87 and 88); the top is not, in either. The open items below stand between it and the release, each with its figure and the
run that gave it (records in runs/, run 45 on in runs/010_routability_closure.rst to
runs/016_user_lane_and_density.rst).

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

- **Top timing.** The top of the present RTL routes with no router violation in both revisions (runs 130
  and 143), but setup at SS misses: in a0 by 28.4 ps in the flow and 23.4 ps in sign-off's timing (35
  ends), in b0 by 70.2 ps in the flow and 63.4 ps in sign-off's timing (240 ends). a0 meets hold; b0 misses
  hold by 0.8 ps at two scan inputs and the core reset's removal in scan shift by 19.9 ps at FF (partial
  run 144). The failing setup ends are the admission's rooms, class credits and decisions' drop flags,
  whose registers form loops that the ECO's useful skew cannot take further, the write address into
  partition 0, and in b0 the dequeue's candidate registers (runs/017).
- **Top, whole sign-off.** No whole run has ended on a layout of the mended RTL, in either revision. The
  checks that ended on the present layouts are listed in the README's Status.
- **Partitions.** Signed off in both revisions with the bands (runs 87 and 88, whole runs with ``--record``).
  b0's partition has since been laid out again with more hold margin on its MAC inputs (run 126); sign-off's
  layout and timing checks pass on it (partial run 139), and it has had no whole run. The release's clean
  ``make signoff`` must pass both again.
- **RTL check at the top** (a fault of the command, row in signoff/pending): the read of the top's RTL outlasts
  the default time-out; ``make equiv-routed-top`` stands in, EQUIVALENT on runs 130 and 143.
- **Constraint audit at the top** (clocks, sdc, constrained, exceptions; a fault of the command, rows in
  signoff/pending): its stand-in, the four checks alone with five times the time-outs (about 3 h 20 min),
  has not been run on the present layouts, so the port clock limit (50 ps from the mean arrival) is not
  confirmed on them.
- **Port buffers at the top** (a fault of the command, row in signoff/pending): 806 MAC port bits in a0 and
  804 in b0 counted as unbuffered; ``make port-buffers`` stands in and passes on both.
- **One clean make signoff** of the release commit, for each revision, has not been run.
- ``make handoff REV=a0`` and ``REV=b0`` collected every view of both levels of runs 46 and 47 (run 48); they
  have not been run on the present layouts.
