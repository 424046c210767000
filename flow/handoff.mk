# Hand-off views and sign-off of both revisions

# The folders follow the stages of both levels and of the ECO, so include this file after eco.mk
# and flat_timing.mk in the Makefile. Each key takes the stage folders' names alone, as the ECO's
# do, so the routed levels may also be read from another build folder (TOP_FINAL, ME_FINAL and
# ME_VIEWS given on the command line, with make -o on their targets).
HANDOFF = build/handoff
HANDOFF_INPUTS = flow/write_views.tcl flow/asap7.tcl constraints/xbar_sched_func.sdc constraints/xbar_sched_shift.sdc
HANDOFF_PARTITION := $(HANDOFF)/merge_engine-$(call key,$(notdir $(ME_FINAL) $(ME_VIEWS)),$(HANDOFF_INPUTS))
HANDOFF_BASE := $(HANDOFF)/base-$(call key,$(notdir $(TOP_FINAL) $(HANDOFF_PARTITION)),$(HANDOFF_INPUTS))
HANDOFF_ECO := $(HANDOFF)/eco-$(call key,$(notdir $(ECO_LAYOUT) $(HANDOFF_PARTITION)),$(HANDOFF_INPUTS))

.PHONY: handoff handoff-base handoff-eco signoff signoff-build signoff-own signoff-levels power-sources-check

# Partition views: the abstract and timing views the top was built with, and parasitics per corner
$(HANDOFF_PARTITION)/manifest.txt: $(ME_FINAL)/final.gds $(ME_VIEWS)/merge_engine.lef
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	for corner in SS TT FF; do \
	  $(call layout,flow/write_views.tcl,$(@D)/logs/views_$$corner.log,LEVEL=merge_engine IN=$(ME_FINAL) OUT=$(@D) VIEWS=spef CORNER=$$corner) \
	    || { tail -n 3 $(@D)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ME_FINAL)/final.gds $(@D)/merge_engine.gds
	cp $(ME_FINAL)/final.v $(@D)/merge_engine.v
	cp $(ME_VIEWS)/merge_engine.lef $(ME_VIEWS)/merge_engine_ss.lib $(ME_VIEWS)/merge_engine_tt.lib $(ME_VIEWS)/merge_engine_ff.lib $(@D)
	(echo "merge_engine from $(ME_FINAL), views from $(ME_VIEWS)"; cd $(@D) && sha256sum merge_engine*) > $@.part
	mv $@.part $@

# Top views of one revision from its routed folder, with the partition's beside them
# The timing model and parasitics take one session a corner, so each model has its own corner's
# arcs. The constraints of each mode go as they are: written out by the timer after linking the
# top with the partition's model, they failed flat timing by 127 ps where these pass.
# $(call write_top_views,routed folder,revision)
define write_top_views
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	$(call layout,flow/write_views.tcl,$(@D)/logs/views_SS.log,LEVEL=xbar_sched IN=$(1) OUT=$(@D) VIEWS="abstract spef liberty" \
	  SDC=constraints/xbar_sched_func.sdc CORNER=SS $(TOP_BLOCKS)) || { tail -n 3 $(@D)/logs/views_SS.log; exit 1; }
	for corner in TT FF; do \
	  $(call layout,flow/write_views.tcl,$(@D)/logs/views_$$corner.log,LEVEL=xbar_sched IN=$(1) OUT=$(@D) VIEWS="spef liberty" \
	    SDC=constraints/xbar_sched_func.sdc CORNER=$$corner $(TOP_BLOCKS)) || { tail -n 3 $(@D)/logs/views_$$corner.log; exit 1; }; \
	done
	cp constraints/xbar_sched_func.sdc constraints/xbar_sched_shift.sdc $(@D)
	cp $(1)/final.gds $(@D)/xbar_sched.gds
	cp $(1)/final.v $(@D)/xbar_sched.v
	cp $(HANDOFF_PARTITION)/merge_engine* $(@D)
	(echo "$(2) revision: xbar_sched from $(1), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  head -n 1 $(HANDOFF_PARTITION)/manifest.txt; cd $(@D) && sha256sum xbar_sched* merge_engine*) > $@.part
	mv $@.part $@
	@echo "handoff: $(2) revision in $(@D)"
endef

$(HANDOFF_BASE)/manifest.txt: $(TOP_FINAL)/final.gds $(HANDOFF_PARTITION)/manifest.txt
	$(call write_top_views,$(TOP_FINAL),base)

$(HANDOFF_ECO)/manifest.txt: $(ECO_LAYOUT)/final.gds $(HANDOFF_PARTITION)/manifest.txt
	$(call write_top_views,$(ECO_LAYOUT),ECO)

handoff-base: route views-merge_engine $(HANDOFF_BASE)/manifest.txt
	ln -sfn $(notdir $(HANDOFF_BASE)) $(HANDOFF)/base
handoff-eco: eco-layout $(HANDOFF_ECO)/manifest.txt
	ln -sfn $(notdir $(HANDOFF_ECO)) $(HANDOFF)/eco
handoff: handoff-base handoff-eco

# Sign-off of every level and revision, from a clean checkout
# Each level runs whole, one at a time and the partition first, since the top's levels check reads
# the partition's run in build/signoff/merge_engine, and a top's run takes most of the memory. The
# project's own checks run beside them on 4 threads, one at a time. Only SIGNOFF PASS passes here:
# an OPEN verdict, whose misses are all pending, still leaves the design unsigned.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_LEVELS = merge_engine:signoff/merge_engine.toml xbar_sched:signoff/xbar_sched.toml xbar_sched-eco:signoff/xbar_sched_eco.toml

signoff:
	@git diff --quiet HEAD -- || { echo "signoff: FAIL (tracked files differ from commit $$(git rev-parse --short HEAD))"; exit 1; }
	$(MAKE) THREADS=8 signoff-build
	$(MAKE) -k -j 2 THREADS=4 signoff-levels signoff-own

# Every level to GDS, the partition's views, the counter macro's power view and the ECO
signoff-build: route views-merge_engine macro-power-view eco-layout eco-synth eco-design

# The project's own checks of both revisions
signoff-own: power-sources-check check-floorplan check-targets scan-shift x-check flat-timing eco-scan-shift eco-check-targets \
	macro-read-time

# The committed feed points must be those of this floorplan
power-sources-check: floorplan-xbar_sched
	mkdir -p build/signoff
	python3 flow/bump_sources.py $(TOP)/floorplan.def > build/signoff/xbar_sched.power.toml
	cmp signoff/xbar_sched.power.toml build/signoff/xbar_sched.power.toml \
	  || { echo "power sources: FAIL (signoff/xbar_sched.power.toml is not that of $(TOP)/floorplan.def; run make power-sources)"; exit 1; }

signoff-levels: macro-power-view
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  name=$${level%%:*}; config=$${level#*:}; \
	  echo "signoff: $$config into build/signoff/$$name"; \
	  mkdir -p build/signoff; \
	  signoff run $$config --record -j $(SIGNOFF_RUN_JOBS) --out build/signoff/$$name 2>&1 | tee build/signoff/$$name.log; \
	  verdict=$$(grep "^SIGNOFF " build/signoff/$$name.log | tail -n 1); \
	  echo "signoff: $$name: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Sign-off's DRC samples windows of each die: draw others with further seeds, and count the distinct
# windows over these runs and the whole run's own draw in build/signoff/NAME/drc, where NAME is
# the configuration's (xbar_sched-eco for signoff/xbar_sched_eco.toml)
DRC_SEEDS ?= 2 3 4 5 6
DRC_JOBS ?= 3
# A static pattern rule, since make searches no implicit rule for a phony target
DRC_SEED_TARGETS = drc-seeds-merge_engine drc-seeds-xbar_sched drc-seeds-xbar_sched_eco
.PHONY: $(DRC_SEED_TARGETS)
$(DRC_SEED_TARGETS): drc-seeds-%:
	@mkdir -p build/signoff; status=0; folders="build/signoff/$(subst _eco,-eco,$*)/drc"; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml --only drc --seed $$seed -j $(DRC_JOBS) --out build/signoff/$*-drc-s$$seed \
	    > build/signoff/$*-drc-s$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL)  drc" build/signoff/$*-drc-s$$seed.log || { echo "drc seed $$seed: no drc line"; status=1; }; \
	  grep -q "^PASS  drc" build/signoff/$*-drc-s$$seed.log || status=1; \
	  folders="$$folders build/signoff/$*-drc-s$$seed/drc"; \
	done; \
	$${PYTHON_EXE:?PYTHON_EXE is not set} flow/drc_windows.py $$folders || status=1; \
	exit $$status
