# Logic kept through every later repair

# laypnr's repair can rebuild cones of logic (the a0 partition has a remap
# cell). Revision b0 may change only sizes, buffers and the clock tree, so
# this stays in the database for every stage after its floorplan.
set_opt_config -keep_logic 1
