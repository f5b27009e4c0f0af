# spb_slice: one of the eight hardened partitions of the upstream shared packet buffer
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the estimate of 25,000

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
