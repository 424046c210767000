# Crossbar scheduler top level, ECO revision: implementation settings
include = ["signoff/xbar_sched.limits.toml", "signoff/xbar_sched.power.toml"]
name = "xbar_sched-eco"
design = "build/eco/design.json"
patience = 3

# The ECO's layout, the base database it started from and the base partition's views; a placed
# trial sets the first two, and a base built in another folder the last two
[vars]
eco = "build/eco/xbar_sched"
start = "build/xbar_sched/final"
partition = "build/merge_engine"

[files]
synth = "build/eco/xbar_sched/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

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
lef = "$partition/merge_engine.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/merge_engine_ss.lib", typical = "$partition/merge_engine_tt.lib", fast = "$partition/merge_engine_ff.lib" }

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

# The ECO's own targets, from the specification's Functional ECO; the partition is not touched,
# so the top takes the whole budget
[[goal]]
figure = "eco_cells_added_or_resized"
value = "cells_added + cells_resized"
max = 150

[[goal]]
figure = "eco_moved_share"
value = "cells_moved / synth_cells"
max = 0.02

# The ECO changes logic at the top alone, on the base's clock tree, pins and placement
# Each exception is one change that the ECO layout's log names (eco: added, eco: removed). The 21
# other added cells and the new and removed nets change nothing kept here, so they count in the
# figures alone.
[frozen]
start = "$start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    # Threshold flops, added as sinks of CONTROL's gated clock leaf
    "u_config_regs.control_threshold[0]$_DFF_P_",
    "u_config_regs.control_threshold[1]$_DFF_P_",
    # Slot copies of the threshold code, added as sinks of the slot configuration's gated clock leaf
    "u_req_rx.slot_threshold[0]$_DFF_P_",
    "u_req_rx.slot_threshold[1]$_DFF_P_",
    # Low ties of u_merge/sum_threshold[2:0], removed because the threshold decode drives those pins;
    # the first is from synthesis, the other two were split off by placement
    "_171763_",
    "u_merge_35043",
    "u_merge_35044",
]
reason = "the four threshold flops join the gated clock leaves of CONTROL and of the slot's copy of the configuration, and the three low ties that held the partition's sum_threshold pins are removed, since the decode of the threshold now drives those pins"
