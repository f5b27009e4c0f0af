# Top sign-off, revision set by -D rev=a0 or rev=b0

include = "signoff/spb_top.limits.toml"
name = "spb_top-$rev"
design = "design.json"

[vars]
rev = "a0"

[files]
synth = "build/synth/spb_top.v"
def = "build/layout/$rev/spb_top/final.def"
gds = "build/layout/$rev/spb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "spb_slice"
lef = "build/layout/$rev/spb_slice/final.lef"
gds = "build/layout/$rev/spb_slice/final.gds"
lib = { slow = "build/layout/$rev/spb_slice/final_SS.lib", typical = "build/layout/$rev/spb_slice/final_TT.lib", fast = "build/layout/$rev/spb_slice/final_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports in the functional mode, held to the MAC ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
