# Crossbar scheduler build

include tools/tools.mk
include tools/equiv.mk
include tests/checks.mk

# The installed flow's platform files
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth place floorplan views groute cells check-floorplan early versions \
	synth-merge_engine floorplan-merge_engine place-merge_engine views-merge_engine \
	groute-merge_engine groute-xbar_sched synth-xbar_sched floorplan-xbar_sched place-xbar_sched pictures \
	cts-merge_engine route-merge_engine cts-xbar_sched route-xbar_sched cts route
.DELETE_ON_ERROR:

all: place

# Each stage writes to a folder named by a hash of its inputs and of the stage before it, so a
# fresh checkout with an old build/ starts again from the first stage whose inputs changed.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-12)
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
RTL = $(sort $(wildcard rtl/*.sv))
PARTITION_RTL = rtl/merge_engine.sv rtl/cycle_labeler.sv rtl/masked_sum.sv rtl/carry_save_tree.sv rtl/clock_gate.sv
LAYOUT_COMMON = flow/asap7.tcl flow/scan_replace.tcl flow/floorplan_settings.tcl tools/tools.mk tools/layout_hooks.tcl

# Partition stages
ME = build/merge_engine
ME_SYNTH := $(ME)/synth-$(call key,,$(PARTITION_RTL) constraints/merge_engine_func.sdc constraints/merge_engine_view.sdc tools/synth.tcl tools/tools.mk)
ME_FLOOR := $(ME)/floorplan-$(call key,$(ME_SYNTH),$(LAYOUT_COMMON) flow/merge_engine_floorplan.tcl)
# The partition fixes its port buffers before its repairs (flow/place.tcl)
ME_PLACE_OPTIONS = FIX_PORT_BUFFERS=1
ME_PLACE := $(ME)/place-$(call key,$(ME_FLOOR) $(ME_PLACE_OPTIONS),flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl constraints/merge_engine_func.sdc constraints/merge_engine_view.sdc)
ME_ROUTE := $(ME)/groute-$(call key,$(ME_PLACE),flow/global_route.tcl)
ME_CTS := $(ME)/cts-$(call key,$(ME_PLACE),flow/cts.tcl constraints/merge_engine_func.sdc)
ME_FINAL := $(ME)/route-$(call key,$(ME_CTS),flow/route.tcl flow/gds.sh flow/gds_stable.py)
ME_VIEWS := $(ME)/views-$(call key,$(ME_FINAL),flow/merge_engine_views.tcl constraints/merge_engine_view.sdc)
ME_LAYOUT = SDC=constraints/merge_engine_func.sdc TOP_SIGNAL_LAYER=M5 CORNERS="SS FF" HOLD_MARGIN=10

$(ME_SYNTH)/synth.v:
	mkdir -p $(@D)
	$(call synthesize,merge_engine,constraints/merge_engine_func.sdc,$(@D),$(PARTITION_RTL))

$(ME_FLOOR)/floorplan.odb: $(ME_SYNTH)/synth.v
	mkdir -p $(@D)
	$(call layout,flow/merge_engine_floorplan.tcl,$(@D)/floorplan.log,NETLIST=$< OUT=$(@D))

$(ME_PLACE)/placed.odb: $(ME_FLOOR)/floorplan.odb
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D)/place.log,IN=$(<D) OUT=$(@D) SDC=constraints/merge_engine_func.sdc TOP_SIGNAL_LAYER=M5 SCAN_CHAINS="clk 0 3" $(ME_PLACE_OPTIONS))

$(ME_CTS)/cts.odb: $(ME_PLACE)/placed.odb
	mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D)/cts.log,IN=$(<D) OUT=$(@D) $(ME_LAYOUT))

$(ME_FINAL)/final.gds: $(ME_CTS)/cts.odb
	mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D)/route.log,IN=$(<D) OUT=$(@D) $(ME_LAYOUT))
	flow/gds.sh merge_engine $(@D) "" "" > $(@D)/gds.log 2>&1

# One session a corner, so each view has its own corner's clock-to-output
$(ME_VIEWS)/merge_engine.lef: $(ME_FINAL)/final.gds
	mkdir -p $(@D)
	$(call layout,flow/merge_engine_views.tcl,$(@D)/views_tt.log,IN=$(<D) OUT=$(@D) CORNER=TT)
	$(call layout,flow/merge_engine_views.tcl,$(@D)/views_ff.log,IN=$(<D) OUT=$(@D) CORNER=FF)
	$(call layout,flow/merge_engine_views.tcl,$(@D)/views_ss.log,IN=$(<D) OUT=$(@D) CORNER=SS)

$(ME_ROUTE)/routed_global.odb: $(ME_PLACE)/placed.odb
	mkdir -p $(@D)
	$(call layout,flow/global_route.tcl,$(@D)/route.log,IN=$(<D) OUT=$(@D) SDC=constraints/merge_engine_func.sdc TOP_SIGNAL_LAYER=M5)

synth-merge_engine: $(ME_SYNTH)/synth.v
	ln -sfn $(notdir $(ME_SYNTH))/synth.v $(ME)/synth.v
floorplan-merge_engine: synth-merge_engine $(ME_FLOOR)/floorplan.odb
	ln -sfn $(notdir $(ME_FLOOR))/floorplan.def $(ME)/floorplan.def
place-merge_engine: floorplan-merge_engine $(ME_PLACE)/placed.odb
	ln -sfn $(notdir $(ME_PLACE))/placed.def $(ME)/placed.def
	ln -sfn $(notdir $(ME_PLACE))/placed.odb $(ME)/placed.odb
groute-merge_engine: place-merge_engine $(ME_ROUTE)/routed_global.odb
cts-merge_engine: place-merge_engine $(ME_CTS)/cts.odb
route-merge_engine: cts-merge_engine $(ME_FINAL)/final.gds
	for file in final.def final.odb final.gds final.v; do ln -sfn $(notdir $(ME_FINAL))/$$file $(ME)/$$file; done
views-merge_engine: route-merge_engine $(ME_VIEWS)/merge_engine.lef
	ln -sfn $(notdir $(ME_VIEWS))/merge_engine.lef $(ME)/merge_engine.lef
	for corner in ss tt ff; do ln -sfn $(notdir $(ME_VIEWS))/merge_engine_$$corner.lib $(ME)/merge_engine_$$corner.lib; done

# Top stages, with the partition as a block
# FALLBACK_ITERATIONS, when given, overrides the RTL's value of the sizing parameter.
TOP = build/xbar_sched
TOP_PARAMETERS := $(if $(FALLBACK_ITERATIONS),parameter=FALLBACK_ITERATIONS=$(FALLBACK_ITERATIONS))
TOP_SYNTH := $(TOP)/synth-$(call key,$(TOP_PARAMETERS),$(RTL) constraints/xbar_sched_func.sdc tools/synth.tcl tools/tools.mk)
TOP_FLOOR := $(TOP)/floorplan-$(call key,$(TOP_SYNTH) $(ME_VIEWS),$(LAYOUT_COMMON) flow/xbar_sched_floorplan.tcl)
TOP_PLACE := $(TOP)/place-$(call key,$(TOP_FLOOR),flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl constraints/xbar_sched_func.sdc)
TOP_ROUTE := $(TOP)/groute-$(call key,$(TOP_PLACE),flow/global_route.tcl)
# The top's setup repair after the tree leaves cells where placement put them
TOP_CTS_OPTIONS = KEEP_CELLS_AT_TREE=1
TOP_CTS := $(TOP)/cts-$(call key,$(TOP_PLACE) $(TOP_CTS_OPTIONS),flow/cts.tcl constraints/xbar_sched_func.sdc)
# The top's routing repairs leave the scan enable's tree as placement and the tree stage sized it
TOP_ROUTE_OPTIONS = FIX_SCAN_ENABLE_TREE=1
TOP_FINAL := $(TOP)/route-$(call key,$(TOP_CTS) $(ME_FINAL) $(TOP_ROUTE_OPTIONS),flow/route.tcl flow/gds.sh flow/gds_stable.py)
TOP_BLOCKS = BLOCK_VIEWS="$(MACRO_LEF) $(MACRO_LIB) $(ME_VIEWS)/merge_engine.lef $(ME_VIEWS)/merge_engine_ss.lib"
TOP_LAYOUT = SDC=constraints/xbar_sched_func.sdc TOP_SIGNAL_LAYER=M7 CORNERS="SS FF" HOLD_MARGIN=10 $(TOP_BLOCKS)

$(TOP_SYNTH)/synth.v:
	mkdir -p $(@D)
	$(call synthesize,xbar_sched,constraints/xbar_sched_func.sdc,$(@D),blackbox=merge_engine macro_lib=$(MACRO_LIB) $(TOP_PARAMETERS) $(RTL))

$(TOP_FLOOR)/floorplan.odb: $(TOP_SYNTH)/synth.v $(ME_VIEWS)/merge_engine.lef
	mkdir -p $(@D)
	$(call layout,flow/xbar_sched_floorplan.tcl,$(@D)/floorplan.log,NETLIST=$< OUT=$(@D) $(TOP_BLOCKS))

$(TOP_PLACE)/placed.odb: $(TOP_FLOOR)/floorplan.odb
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D)/place.log,IN=$(<D) OUT=$(@D) SDC=constraints/xbar_sched_func.sdc TOP_SIGNAL_LAYER=M7 SCAN_CHAINS="ring_clk 0 0 clk 1 7" $(TOP_BLOCKS))

$(TOP_ROUTE)/routed_global.odb: $(TOP_PLACE)/placed.odb
	mkdir -p $(@D)
	$(call layout,flow/global_route.tcl,$(@D)/route.log,IN=$(<D) OUT=$(@D) SDC=constraints/xbar_sched_func.sdc TOP_SIGNAL_LAYER=M7 $(TOP_BLOCKS))

$(TOP_CTS)/cts.odb: $(TOP_PLACE)/placed.odb
	mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D)/cts.log,IN=$(<D) OUT=$(@D) $(TOP_CTS_OPTIONS) $(TOP_LAYOUT))

$(TOP_FINAL)/final.gds: $(TOP_CTS)/cts.odb $(ME_FINAL)/final.gds
	mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D)/route.log,IN=$(<D) OUT=$(@D) $(TOP_ROUTE_OPTIONS) $(TOP_LAYOUT))
	flow/gds.sh xbar_sched $(@D) "$(MACRO_LEF) $(ME_VIEWS)/merge_engine.lef" "$(ME_FINAL)/final.gds" > $(@D)/gds.log 2>&1

synth-xbar_sched: $(TOP_SYNTH)/synth.v
	ln -sfn $(notdir $(TOP_SYNTH))/synth.v $(TOP)/synth.v
floorplan-xbar_sched: synth-xbar_sched views-merge_engine $(TOP_FLOOR)/floorplan.odb
	ln -sfn $(notdir $(TOP_FLOOR))/floorplan.def $(TOP)/floorplan.def
place-xbar_sched: floorplan-xbar_sched $(TOP_PLACE)/placed.odb
	ln -sfn $(notdir $(TOP_PLACE))/placed.def $(TOP)/placed.def
	ln -sfn $(notdir $(TOP_PLACE))/placed.odb $(TOP)/placed.odb

groute-xbar_sched: place-xbar_sched $(TOP_ROUTE)/routed_global.odb
cts-xbar_sched: place-xbar_sched $(TOP_CTS)/cts.odb
route-xbar_sched: cts-xbar_sched route-merge_engine $(TOP_FINAL)/final.gds
	for file in final.def final.odb final.gds final.v; do ln -sfn $(notdir $(TOP_FINAL))/$$file $(TOP)/$$file; done

# Groups
synth: synth-merge_engine synth-xbar_sched
floorplan: floorplan-merge_engine floorplan-xbar_sched
place: place-merge_engine place-xbar_sched
views: views-merge_engine
groute: groute-merge_engine groute-xbar_sched
cts: cts-merge_engine cts-xbar_sched
route: route-merge_engine route-xbar_sched

# Cells by unit and level at synthesis
cells: synth
	python3 flow/count_cells.py $(ME)/synth.v $(TOP)/synth.v

# Floorplan and placement targets
BLOCK_LEF_FILES = $(MACRO_LEF) $(ME)/merge_engine.lef
CHECK_LEFS = BLOCK_LEFS="$(BLOCK_LEF_FILES)"
check-floorplan: place
	LEVEL=merge_engine STAGE=floorplan DEF=$(ME)/floorplan.def openroad -no_splash -exit flow/check_floorplan.tcl
	LEVEL=merge_engine STAGE=placed DEF=$(ME)/placed.def openroad -no_splash -exit flow/check_floorplan.tcl
	LEVEL=xbar_sched STAGE=floorplan DEF=$(TOP)/floorplan.def $(CHECK_LEFS) openroad -no_splash -exit flow/check_floorplan.tcl
	LEVEL=xbar_sched STAGE=placed DEF=$(TOP)/placed.def $(CHECK_LEFS) openroad -no_splash -exit flow/check_floorplan.tcl

# Pictures of the routed levels for the run records, cells coloured by unit
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
pictures: route views-merge_engine
	python3 flow/layout_picture.py --def $(TOP)/final.def --lef $(CELL_LEFS) $(BLOCK_LEF_FILES) --png runs/xbar_sched_routed.png
	python3 flow/layout_picture.py --def $(ME)/final.def --lef $(CELL_LEFS) --png runs/merge_engine_routed.png --width 400

# Routed layout: legality, supplies, wires, router violations, constraints and slack
# $(call check_route,level,stage folder,sdc,variables)
check_route = @echo "route check: $(1), log in $(2)/check_route.log"; \
	LEVEL=$(1) DEF=$(2)/final.def STAGE=$(2) SDC=$(3) CORNERS="SS FF" $(4) openroad -no_splash -exit flow/check_route.tcl \
	  > $(2)/check_route.log 2>&1; \
	status=$$?; grep -E "^check:|^Error" $(2)/check_route.log; \
	if grep -E "WARNING STA-[0-9]+\] .*not found" $(2)/check_route.log | grep -v "timing group"; then echo "route check: FAIL  a constraint matches nothing"; exit 1; fi; \
	exit $$status
check-route: check-route-merge_engine check-route-xbar_sched
check-route-merge_engine: route
	$(call check_route,merge_engine,$(ME_FINAL),constraints/merge_engine_func.sdc)
check-route-xbar_sched: route
	$(call check_route,xbar_sched,$(TOP_FINAL),constraints/xbar_sched_func.sdc,$(TOP_BLOCKS))

# Constraints and taps before routing
early: place $(MACRO_POWER_LIB)
	signoff run signoff/merge_engine.toml --early $(ME)/placed.def
	signoff run signoff/xbar_sched.toml --early $(TOP)/placed.def

versions: tool-versions

# The counter macro's view for power and IR, without its internal power, so that each macro
# counts the specification's 1.5 mW; sign-off's top configuration names it
MACRO_POWER_LIB = build/views/fakeregfile_32x46.lib
$(MACRO_POWER_LIB): $(MACRO_LIB) flow/macro_power_lib.py
	python3 flow/macro_power_lib.py $(@D) --lib $<
macro-power-view: $(MACRO_POWER_LIB)

# Feed points of the top's grid under the assumed bump array, for sign-off's IR analysis
# The grid is complete at the floorplan, so the file follows the floorplan stage.
power-sources: floorplan-xbar_sched
	python3 flow/bump_sources.py $(TOP)/floorplan.def > $(TOP)/power.toml
	mv $(TOP)/power.toml signoff/xbar_sched.power.toml

# Function checks of each level: lock, design description, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 5
function-xbar_sched: $(MACRO_POWER_LIB)
	signoff run signoff/xbar_sched.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function-xbar_sched
function-merge_engine:
	signoff run signoff/merge_engine.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function-merge_engine

# The same checks split into two runs a level, for CI. One run builds its benches one at a time,
# and each build spends about half an hour and 6 GB on one core in the bench's state comparison,
# so the mutant build goes beside the bench and coverage builds in a run of its own. Six builds
# at once would need about 40 GB beside the flow, so the bench and coverage builds stay together.
# $(call function_part,level,checks,jobs,folder)
function_part = @echo "function: $(1) $(4) started at $$(date +%T)"; \
	signoff run signoff/$(1).toml --only $(2) -j $(3) --out build/signoff/function-$(1)-$(4); \
	status=$$?; echo "function: $(1) $(4) ended at $$(date +%T)"; exit $$status
BENCH_CHECKS = lock,design,bench,coverage
TOP_MUTANT_JOBS ?= 2
PARTITION_MUTANT_JOBS ?= 1
FUNCTION_PARTS = $(foreach part,bench mutants,$(foreach level,xbar_sched merge_engine,function-$(level)-$(part)))

function-xbar_sched-bench: $(MACRO_POWER_LIB)
	$(call function_part,xbar_sched,$(BENCH_CHECKS),2,bench)
function-merge_engine-bench:
	$(call function_part,merge_engine,$(BENCH_CHECKS),2,bench)
function-xbar_sched-mutants: $(MACRO_POWER_LIB)
	$(call function_part,xbar_sched,mutants,$(TOP_MUTANT_JOBS),mutants)
function-merge_engine-mutants:
	$(call function_part,merge_engine,mutants,$(PARTITION_MUTANT_JOBS),mutants)

# Own tests: the reference model, and the partition at its ports
model-check:
	tests/run_model_check.sh verilator
	SIM_RUN="$(SIM_RUN)" tests/run_model_check.sh simulator
partition-test:
	tests/run_merge_engine_test.sh verilator base
	tests/run_merge_engine_test.sh verilator eco
	SIM_RUN="$(SIM_RUN)" tests/run_merge_engine_test.sh simulator base

# The flow at full size through detailed routing, with the floorplan, early sign-off, routed
# layout, equivalence, scan and target checks on its results
# The checks share the flow's 8 threads in four lanes. The routed layout check of each level and
# the target checks run on one thread each for up to 20 minutes, so they start first, and the
# others follow each other in the last lane, where equivalence and the scan shift take 4 threads.
FLOW_CHECKS = check-route-xbar_sched check-targets check-route-merge_engine equiv scan-shift check-floorplan early
OWN_TESTS = model-check partition-test x-check negative-checks
flow-checks:
	$(MAKE) THREADS=8 route
	$(MAKE) -k -j 4 THREADS=8 $(FLOW_CHECKS)

# Continuous integration: five streams side by side, within 15 cores. The bench and coverage
# runs, with two builds each, are the longest and start first. The flow takes 8 threads and the
# four sign-off runs 7 jobs.
ci:
	$(MAKE) -k -j 5 $(FUNCTION_PARTS) own-checks

# The own tests need no layout and join the third lane
own-checks:
	$(MAKE) THREADS=8 route
	$(MAKE) -k -j 4 THREADS=8 $(FLOW_CHECKS) $(OWN_TESTS)

.PHONY: function-xbar_sched function-merge_engine $(FUNCTION_PARTS) model-check partition-test flow-checks ci \
	own-checks check-route check-route-merge_engine check-route-xbar_sched

# The ECO revision: the threshold rule patch applied to a copy of this working tree
ECO_SRC ?= build/eco/src
eco-src:
	rm -rf $(ECO_SRC)
	eco/apply.sh $(ECO_SRC)
.PHONY: eco-src macro-power-view power-sources

# The threshold ECO on the routed top
include eco/eco.mk

# Flat timing, after the stage folders it names
include flow/flat_timing.mk

# Hand-off views and sign-off of both revisions, after the ECO and flat timing folders
include flow/handoff.mk
