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
