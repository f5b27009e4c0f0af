# Partition sign-off, revision set by -D rev=a0 or rev=b0

include = ["signoff/spb_slice.limits.toml", "signoff/spb_slice_$rev.toml"]
name = "spb_slice-$rev"
design = "designs/spb_slice.json"

[vars]
rev = "a0"

[files]
synth = "build/synth/spb_slice.v"
def = "build/layout/$rev/spb_slice/final.def"
gds = "build/layout/$rev/spb_slice/final.gds"

# partition port budgets, derived in the specification (Budgets)
[[timing.port]]
name = "port_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/spb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes registered from the spine and it has no reset synchronizer, so test_mode has no load inside it"

# The partition alone, for the send scheduler's descriptor timing and short
# resets, which the spine never shows at the top's ports
[[extra_bench]]
top = "spb_slice_tb"
files = ["tb/spb_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=resets"]
