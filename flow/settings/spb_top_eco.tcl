# Top ECO settings, beside the closure settings

# Setup repair on the routed layout. Run 41 routed at -49.3 ps of setup at
# SS, on admission's prefix sums, whose registers the crowded centre of the
# spine pulls up to 90 um from their logic, and on up_tdata, whose lane
# registers launch about 100 ps after the capture reference once the 5% OCV
# is taken on a 680 ps tree. The ECO repairs setup on the extracted wires,
# with pins and gates left as they are.
# Off since useful skew came in, which leaves setup within the reach below
# after a round: a second round's setup repair made 4,970 changes on run 42,
# and up to 60 ps it ended 11.6 ps worse on run 107.
set eco_repair_setup 0
set eco_setup_margin 5
# Skip setup repair on a layout that misses by more than this. On runs 74
# and 76 (-142.5 and -118.3 ps) it added about 460 buffers on estimated
# wires: run 74 ended at -138.8 ps with its negative slack grown from -37.2
# to -60.0 ns, and run 76 left 6 router violations after three passes.
set eco_setup_reach 40

# A hold buffer on a MAC port input runs its net down M7 across the
# partition and back, so from run 42 on the ECO takes only inputs within
# 5 ps of hold, in place of the 10 ps of the first hold ECO. Run 41 had one
# input at +8.1 ps.
set eco_hold_margin 5

# Sign-off read 327.1 ps of slew at u_adm.head_class[8][1]/D on run 109, a pin
# that the flow put under Liberty's 320 ps, so the finding step takes the
# nets over 310 ps.
set eco_find_max_slew 310

# Useful skew (flow/spb_top_skew.tcl). On run 114 the admission's registers
# missed setup at SS with 20 to 45 ps of hold at FF into them, and most of
# them launch paths with room: a register missing by 54 ps launched paths
# with 99 ps to spare. Others, such as the pool credits, miss only on the
# paths they launch, and take setup from the paths into them. A BUFx2 that
# drives one clock pin takes about 27 ps at SS and 11 ps at FF, taken here
# with the 5% derate of each side; the tree's leaf buffers (BUFx6f) take
# about 37 ps at SS and 15 ps at FF. Where registers form a loop, such as
# the class credits and the decisions' drop flags, the loop's mean slack is
# the most that skew can reach, and steps of one such stage come closer to it
# than stages shared by several registers (about 50 ps each, first trial).
# The step keeps 15 ps of hold where it moves a clock, since sign-off read
# hold at FF up to 7 ps below the flow on run 114.
set eco_useful_skew 1
set eco_skew_buffer BUFx2_ASAP7_75t_R
set eco_skew_max_stages 4
set eco_skew_gain 25
set eco_skew_loss 29
set eco_skew_hold_loss 13
set eco_skew_lift_gain 39
set eco_skew_lift_loss 35
set eco_skew_lift_hold_loss 15
set eco_skew_hold_margin 15
set eco_skew_target 5
set eco_skew_min_gain 5
set eco_skew_max_ends 3000
set eco_skew_scan_buffer BUFx2_ASAP7_75t_R
set eco_skew_scan_stages 4
