# Top sign-off, revision set by -D rev=a0 or rev=b0

include = ["signoff/spb_top.limits.toml", "signoff/spb_top_$rev.toml"]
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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "each pin reset is asserted at once and released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
modes = ["func"]
reason = "the retimed management reset enters clk_core only through the crossing's own reset synchronizer and its two plain retiming flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.req_toggle"]
gated_by = ["u_cross.core_half_stage_n*"]
reason = "request toggle, one change per access, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.ack_toggle", "u_cross.core_half_stage_n*"]
gated_by = ["mgmt_rst_n"]
reason = "acknowledge toggle and the core half's reset state, each a single level"

[[crossing]]
scheme = "qualified"
from = ["u_cross.hold_write", "u_cross.hold_addr*", "u_cross.hold_wdata*"]
reason = "request word, held from before its toggle until the acknowledge and taken on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_cross.answer_refused", "u_cross.answer_rdata*"]
reason = "answer word, held from before the acknowledge toggle until the next request and taken on its synchronized edge"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_slice*.scan_in*"]
modes = ["func"]
reason = "scan data moves only in shift mode; in the functional mode scan_en holds every chain's first multiplexer on its functional input"

# planted faults that the directed checks must catch, each run alone in the project's bench script
[[fault]]
name = "cross_torn_write"
patch = "tests/faults/cross_torn_write.patch"
command = "env BUILD_JOBS=1 tb/run_bench.sh cfg_cross"
says = "CLASS_MAP(5) reads"

[[fault]]
name = "prefix_short_reach"
patch = "tests/faults/prefix_short_reach.patch"
command = "env BUILD_JOBS=1 tb/run_bench.sh candidates"
says = "port 5 head: 1 admitted, 0 dropped"
