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

# Clock-domain crossings between the core and ring clocks, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.transfer_acknowledge", "u_ring_node.transfer_request", "u_voq_counters.ready"]
reason = "request, acknowledge and core-ready levels of the ring handshake, each into a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.transfer_status", "u_config_regs.transfer_read_data"]
to = ["u_ring_node.held_status", "u_ring_node.held_data"]
reason = "read data and status are held by the core from its acknowledge until its next answer and are not cleared by a core reset, and the ring node loads them only while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_write", "u_ring_node.transfer_write_data", "u_ring_node.transfer_address"]
to = ["u_config_regs.access_write", "u_config_regs.access_data", "u_config_regs.access_address"]
reason = "write flag, address and data are held by the ring node from the request to the acknowledge, and the core loads them only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "with test_mode low the reset_sync bypass never passes rst_n on; synthesis merged the bypass into the reset copies' logic, so the port reaches their data pins only in structure"
