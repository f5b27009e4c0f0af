# spb_slice: one of the eight hardened partitions of the upstream shared packet buffer
kind = "block"
kit = "asap7"
cells = 12000                  # planned size, from the first synthesis at STAGING_DEPTH 48 (10,991 cells)

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 0.7, fakeram7_256x32 = 1.5 }

# partition outline of revision a0 at 50% utilization, about 12,555 um2, with 1% for row rounding
[[goal]]
figure = "die_area_um2"
max = 12700
