# llsc top level, with the four partitions as hardened blocks
include = ["signoff/llsc.limits.toml", "signoff/llsc.sources.toml"]
design = "design.json"
# ctl_clk is divided from clk outside the block, with its rising edges on every second clk edge, and
# the two are timed together with 30 ps of pin skew in their uncertainty.
related_clocks = [["clk", "ctl_clk"]]
# The top's layout holds four partitions, so every tool gets three times its usual time.
patience = 3

[vars]
top_build = "build/llsc"
part_build = "build/llsc_part"
part_views = "build/llsc_part/views"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/llsc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/llsc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/llsc/mbist.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name = "llsc_part"
lef = "$part_views/llsc_part.lef"
gds = "$part_build/final.gds"
lib = { slow = "$part_views/llsc_part_SS.lib", fast = "$part_views/llsc_part_FF.lib", typical = "$part_views/llsc_part_TT.lib" }

# Port electrical, and the budgets that the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The tester drives and samples the chains on clk, with a fifth of the period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.177]
output_ns = [0.0, 0.177]

# In scan shift the functional ports keep their budgets from the other modes, and the chains get 2 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Both resets are synchronised by two flops in their own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each into a two-flop synchroniser in its own domain"

# In scan shift, test_mode bypasses the synchronisers and the tester drives both resets.
[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so the tester drives the resets directly in step with the shift clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into chains after global placement"

[[allow]]
what = "unread_input"
names = ["tick_tdata[12]", "tick_tdata[13]", "tick_tdata[14]", "tick_tdata[15]", "tick_tdata[61]", "tick_tdata[62]", "tick_tdata[63]"]
reason = "bits 15 to 12 of a tick are reserved and ignored, and sequence bits 31 to 29 do not reach the reprice stream, whose sequence field holds the low 29 bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ctl_clk to clk"
