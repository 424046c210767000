# Merge engine partition: implementation settings
include = "signoff/merge_engine.limits.toml"
design = "designs/merge_engine.json"
patience = 3

[files]
synth = "build/merge_engine/synth.v"
def = "build/merge_engine/final.def"
gds = "build/merge_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merge_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_engine_shift.sdc"]

# Scan is stitched in the layout; functional comparisons hold it off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Boundary budgets of the partition (the specification's Budgets)
[[timing.port]]
name = "perm_*issued*"
modes = ["func"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The partition alone at its ports, with counts that the top's bench cannot reach in a short run
[[extra_bench]]
top = "merge_engine_tb"
files = ["model/sched_model_pkg.sv", "tests/merge_engine_tb.sv"]
plusargs = ["+test=partition_ports"]
