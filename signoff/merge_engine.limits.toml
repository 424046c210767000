# Merge engine partition: limits from the specification

kind = "block"
kit = "asap7"

# Planned size is about 75,000 cells; this is twice that, as a ceiling
cells = 150000

# Static IR drop: the partition's share of 3% per rail
[limits]
ir_drop_pct = 1.0

# Signals end at M6; M7 carries the partition's power pins
[routing]
top_layer = "M6"
top_supply_layer = "M7"

# Core clock, functional mode: 1.175 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# Scan shift: 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
