# Partition sign-off, revision b0

# Revision b0 is laid out again from the routed a0 netlist, in the a0
# outline less the north strip. Only sizes, buffers and the clock tree may
# change, and the pins keep their edge and order.
[frozen]
start = "build/layout/a0/spb_slice/final.def"
keep = ["ports", "logic", "pin_order"]

# b0 outline, 122.688 x 96.660 um
[[goal]]
figure = "die_area_um2"
max = 11860
