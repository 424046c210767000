# Crossbar scheduler: limits from the specification

kind = "block"
kit = "asap7"

# Planned size of the top level alone is about 85,000 cells; this is twice that, as a ceiling
cells = 170000

# Static IR drop: the top level's share of 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5

# Core clock, functional mode: 1.175 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# Ring clock, functional mode: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Request receivers
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Slot strobe
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Grants
[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossbar configuration, to the far side of the die
[[timing.port]]
name = "xbar_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register ring, on the ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one full matching every 8 cycles in the sustained workload
[[goal]]
figure = "bench_slot_cycles"
max = 8.0

# Latency: request to grant within 22 cycles
[[goal]]
figure = "bench_request_grant_cycles"
max = 22.0

# Outline: the L's bounding box at 56% utilization of both levels' cells, taps and macros at the
# floorplan (26,130 um2 from the frozen RTL's synthesis; the L is 0.76 of its bounding box)
[[goal]]
figure = "die_area_um2"
max = 63600
