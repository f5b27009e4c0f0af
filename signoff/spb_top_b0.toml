# Top sign-off, revision b0

# Revision b0 is placed again from the routed a0 netlist, around the b0
# partitions and in the a0 outline less the north strip. Only sizes, buffers
# and the clock tree may change, and the pins keep their edge and order.
[frozen]
start = "build/layout/a0/spb_top/final.def"
keep = ["ports", "logic", "pin_order"]

# b0 outline, 1025.136 x 142.020 um
[[goal]]
figure = "die_area_um2"
max = 145600
