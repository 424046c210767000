# Crossbar scheduler top level: implementation settings
include = ["signoff/xbar_sched.limits.toml", "signoff/xbar_sched.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/xbar_sched/synth.v"
def = "build/xbar_sched/final.def"
gds = "build/xbar_sched/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_sched_shift.sdc"]

# The macro's view without internal power (make macro-power-view), so power and IR count 1.5 mW
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]
lib = "build/views/fakeregfile_32x46.lib"

[[macro]]
name = "merge_engine"
lef = "build/merge_engine/merge_engine.lef"
gds = "build/merge_engine/final.gds"
lib = { slow = "build/merge_engine/merge_engine_ss.lib", typical = "build/merge_engine/merge_engine_tt.lib", fast = "build/merge_engine/merge_engine_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the locked budgets leave out: test, clock and reset inputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
