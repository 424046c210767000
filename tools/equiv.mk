# Equivalence of each level's last netlist with its RTL

# Netlists under proof; either can be pointed at an earlier stage's netlist
ME_EQUIV_NETLIST ?= build/merge_engine/final.v
TOP_EQUIV_NETLIST ?= build/xbar_sched/final.v

EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 300
EQUIV_RUN = THREADS=$(EQUIV_THREADS) WALL_SECONDS=$(EQUIV_WALL_SECONDS) tools/equiv.sh

# The top's reference is read from the files of its design description
DESCRIBED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

equiv-merge_engine:
	CLOCKS="clk" HELD_INPUTS="scan_en=0" \
	$(EQUIV_RUN) merge_engine $(ME_EQUIV_NETLIST) constraints/merge_engine_func.sdc $(PARTITION_RTL)

# The counter macros and the partition are compared at their pins
equiv-xbar_sched:
	CLOCKS="clk ring_clk" HELD_INPUTS="scan_en=0 test_mode=0" REFERENCE_RTL="$(DESCRIBED_RTL)" \
	$(EQUIV_RUN) xbar_sched $(TOP_EQUIV_NETLIST) constraints/xbar_sched_func.sdc \
	blackbox=merge_engine macro_lib=$(MACRO_LIB) $(TOP_PARAMETERS) $(RTL)

equiv: equiv-merge_engine equiv-xbar_sched

.PHONY: equiv equiv-merge_engine equiv-xbar_sched

# The partition's proof on its netlist with one fault planted, which must fail with a difference
# equiv-negative inverts an output port's buffer, a fault that every state shows at the port.
# equiv-negative-gate turns the first AND2x2 into an OR2x2. On the partition's netlist of run f5
# the proof gave no answer on it (exit 2) within 300 s and within 900 s, so it stays out of make ci
# and is listed as a miss.
EQUIV_NEGATIVE_DIR ?= build/equiv_negative
EQUIV_NEGATIVE = CLOCKS="clk" HELD_INPUTS="scan_en=0" THREADS=$(EQUIV_THREADS) WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
	tools/equiv_negative.sh merge_engine $(ME_EQUIV_NETLIST) constraints/merge_engine_func.sdc $(PARTITION_RTL)
equiv-negative:
	FAULT=port EQUIV_DIR=$(EQUIV_NEGATIVE_DIR)/port $(EQUIV_NEGATIVE)
equiv-negative-gate:
	FAULT=gate EQUIV_DIR=$(EQUIV_NEGATIVE_DIR)/gate $(EQUIV_NEGATIVE)

.PHONY: equiv-negative equiv-negative-gate
