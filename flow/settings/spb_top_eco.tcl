# Top ECO settings, beside the closure settings

# Setup repair on the routed layout. Run 41 routed at -49.3 ps of setup at
# SS, on admission's prefix sums, whose registers the crowded centre of the
# spine pulls up to 90 um from their logic, and on up_tdata, whose lane
# registers launch about 100 ps after the capture reference once the 5% OCV
# is taken on a 680 ps tree. The ECO repairs setup on the extracted wires,
# with pins and gates left as they are.
set eco_repair_setup 1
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
