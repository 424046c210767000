# Threshold ECO of the top level

# The folders follow the top's stages, so include this file after them in the Makefile.
# Each key takes the base stage's folder name alone, which is the hash of its inputs, so the
# base's stages may also be read from another build folder (TOP_FINAL, ME_FINAL and ME_VIEWS given
# on the command line, with make -o on the base's targets).
ECO = build/eco
ECO_TOP = $(ECO)/xbar_sched
ECO_LAYOUT := $(ECO_TOP)/layout-$(call key,$(notdir $(TOP_FINAL)),eco/eco_layout.tcl flow/gds.sh flow/gds_stable.py)
ECO_PLACED := $(ECO_TOP)/placed-$(call key,$(notdir $(TOP_PLACE)),eco/eco_layout.tcl)
ECO_SYNTH := $(ECO_TOP)/synth-$(call key,$(TOP_PARAMETERS),eco/rule_threshold.patch eco/revision_field.patch eco/apply.sh $(RTL) \
	constraints/xbar_sched_func.sdc tools/synth.tcl tools/tools.mk)

.PHONY: eco-layout eco-placed eco-synth eco-design eco-equiv eco-scan-shift eco-check-targets

# Apply the ECO to the routed top and write its GDS as the base's is written
$(ECO_LAYOUT)/final.gds: $(TOP_FINAL)/final.gds
	mkdir -p $(@D)
	$(call layout,eco/eco_layout.tcl,$(@D)/eco.log,IN=$(TOP_FINAL) DATABASE=final.odb OUT=$(@D) $(TOP_LAYOUT))
	flow/gds.sh xbar_sched $(@D) "$(MACRO_LEF) $(ME_VIEWS)/merge_engine.lef" "$(ME_FINAL)/final.gds" > $(@D)/gds.log 2>&1

eco-layout: route-xbar_sched $(ECO_LAYOUT)/final.gds
	for file in final.def final.odb final.gds final.v; do ln -sfn $(notdir $(ECO_LAYOUT))/$$file $(ECO_TOP)/$$file; done

# Apply it to the placed top, for the cell counts before the routed database exists
$(ECO_PLACED)/final.odb: $(TOP_PLACE)/placed.odb
	mkdir -p $(@D)
	$(call layout,eco/eco_layout.tcl,$(@D)/eco.log,IN=$(TOP_PLACE) DATABASE=placed.odb OUT=$(@D) $(TOP_LAYOUT))

eco-placed: $(ECO_PLACED)/final.odb
	ln -sfn $(notdir $(ECO_PLACED)) $(ECO_TOP)/placed

# Synthesize the patched RTL in a copy of its own, as the reference for equivalence in sign-off
$(ECO_SYNTH)/synth.v:
	rm -rf $(@D)
	mkdir -p $(@D)
	eco/apply.sh $(@D)/src > $(@D)/apply.log
	$(call synthesize,xbar_sched,constraints/xbar_sched_func.sdc,$(@D),blackbox=merge_engine \
		macro_lib=$(MACRO_LIB) $(TOP_PARAMETERS) $$(ls $(@D)/src/rtl/*.sv | sort))

eco-synth: $(ECO_SYNTH)/synth.v
	ln -sfn $(notdir $(ECO_SYNTH))/synth.v $(ECO_TOP)/synth.v

# Describe the patched copy for sign-off
eco-design: eco-src
	python3 eco/design_json.py $(ECO_SRC) $(ECO)/design.json

# Prove the ECO's routed netlist equal to the patched RTL with the equivalence flow of the copy
# The proof's folder is inside the copy (build/eco/src/build/equiv), so eco-src clears it.
eco-equiv: eco-layout eco-src
	$(MAKE) -C $(ECO_SRC) equiv-xbar_sched TOP_EQUIV_NETLIST=$(abspath $(ECO_LAYOUT)/final.v)

# Shift through every chain of the routed ECO, with the base partition inside
# The partition is taken from its stage folder, since the links in build/merge_engine follow the
# last partition built.
ECO_CHECKS = $(ECO)/checks
eco-scan-shift: eco-layout
	SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift PARTITION_NETLIST=$(ME_FINAL)/final.v TOP_NETLIST=$(ECO_LAYOUT)/final.v \
	  tests/run_scan_shift.sh xbar_sched

# Read the utilization, SLVT share and port register skew of the routed ECO, one session a corner
# $(call eco_targets,corner)
eco_targets = @mkdir -p $(ECO_CHECKS); echo "targets: ECO at $(1), log in $(ECO_CHECKS)/targets_xbar_sched_$(1).log"; \
	LEVEL=xbar_sched CORNER=$(1) DEF=$(ECO_LAYOUT)/final.def OUT=$(ECO_CHECKS) PARTITION_DEF=$(ME_FINAL)/final.def $(TOP_BLOCKS) \
	  openroad -no_splash -exit flow/check_targets.tcl > $(ECO_CHECKS)/targets_xbar_sched_$(1).log 2>&1; \
	status=$$?; grep -E "^targets:|^Error" $(ECO_CHECKS)/targets_xbar_sched_$(1).log; exit $$status

eco-check-targets: eco-layout views-merge_engine
	$(call eco_targets,SS)
	$(call eco_targets,FF)
