# Flat timing of the top with the routed partition inside

# Each pair of routed levels gets its own folder, named like their route stages, so that a link
# moved back to an older route is never timed with parasitics of a newer one.
FLAT = build/flat_timing
FLAT_RUN = $(FLAT)/$(notdir $(TOP_FINAL))-$(notdir $(ME_FINAL))
FLAT_CASES = func_SS func_FF shift_SS shift_FF

# Extract each routed level from its DEF, in OpenROAD as sign-off does
$(FLAT_RUN)/merge_engine.spef: $(ME_FINAL)/final.gds flow/write_spef.tcl
	mkdir -p $(@D)
	IN=$(ME_FINAL)/final.def SPEF=$@ openroad -threads $(THREADS) -no_splash -exit flow/write_spef.tcl > $(@D)/merge_engine_spef.log 2>&1

$(FLAT_RUN)/xbar_sched.spef: $(TOP_FINAL)/final.gds $(ME_VIEWS)/merge_engine.lef flow/write_spef.tcl
	mkdir -p $(@D)
	IN=$(TOP_FINAL)/final.def SPEF=$@ BLOCK_LEFS="$(MACRO_LEF) $(ME_VIEWS)/merge_engine.lef" \
		openroad -threads $(THREADS) -no_splash -exit flow/write_spef.tcl > $(@D)/xbar_sched_spef.log 2>&1

# One timing session for each case: MODE_CORNER, or MODE_CORNER_macroF with the counter macro's
# delay arcs at F times its typical view
flat_case = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
	MACRO_FACTOR=$(patsubst macro%,%,$(word 3,$(subst _, ,$(1)))) OUT=$(2) \
	TOP_NETLIST=$(3)/final.v TOP_SPEF=$(2)/xbar_sched.spef \
	PARTITION_NETLIST=$(ME_FINAL)/final.v PARTITION_SPEF=$(2)/merge_engine.spef \
	sta -threads $(THREADS) -no_splash -exit flow/flat_timing.tcl > $(2)/$(1).log 2>&1 || (tail -n 3 $(2)/$(1).log; false)
$(FLAT_RUN)/%.tsv: $(FLAT_RUN)/merge_engine.spef $(FLAT_RUN)/xbar_sched.spef flow/flat_timing.tcl \
		constraints/xbar_sched_func.sdc constraints/xbar_sched_shift.sdc
	$(call flat_case,$*,$(@D),$(TOP_FINAL))

# Collect the table, and fail on any negative slack
flat-timing: route $(FLAT_CASES:%=$(FLAT_RUN)/%.tsv)
	(echo "Flat timing of $(TOP_FINAL) with $(ME_FINAL)"; echo; \
	 head -n 1 $(FLAT_RUN)/func_SS.tsv; for case in $(FLAT_CASES); do tail -n +2 $(FLAT_RUN)/$$case.tsv; done; \
	 echo; grep -h "^FLAT " $(FLAT_CASES:%=$(FLAT_RUN)/%.log)) > $(FLAT_RUN)/summary.txt
	cp $(FLAT_RUN)/summary.txt $(FLAT)/summary.txt
	cat $(FLAT)/summary.txt
	awk -F '\t' 'FNR > 1 && $$5 ~ /^-[0-9]/ { found = 1 } END { if (found) print "flat timing: negative slack, see $(FLAT_RUN)/*.rpt"; exit found }' \
		$(FLAT_CASES:%=$(FLAT_RUN)/%.tsv)

.PHONY: flat-timing

# Counter macro read time at the slow corner, an analysis for the integrator and no sign-off item:
# both revisions flat in func at SS with the macro's delay arcs at 1.3 and 1.5 times its typical
# view, where the constraints give it 1.1. Negative slack is reported, not failed.
MACRO_FACTORS = 1.3 1.5
MACRO_CASES = $(MACRO_FACTORS:%=func_SS_macro%)
FLAT_ECO_RUN = $(FLAT)/$(notdir $(ECO_LAYOUT))-$(notdir $(ME_FINAL))

$(FLAT_ECO_RUN)/merge_engine.spef: $(FLAT_RUN)/merge_engine.spef
	mkdir -p $(@D)
	cp $< $@

$(FLAT_ECO_RUN)/xbar_sched.spef: $(ECO_LAYOUT)/final.gds $(ME_VIEWS)/merge_engine.lef flow/write_spef.tcl
	mkdir -p $(@D)
	IN=$(ECO_LAYOUT)/final.def SPEF=$@ BLOCK_LEFS="$(MACRO_LEF) $(ME_VIEWS)/merge_engine.lef" \
		openroad -threads $(THREADS) -no_splash -exit flow/write_spef.tcl > $(@D)/xbar_sched_spef.log 2>&1

$(FLAT_ECO_RUN)/%.tsv: $(FLAT_ECO_RUN)/merge_engine.spef $(FLAT_ECO_RUN)/xbar_sched.spef flow/flat_timing.tcl \
		constraints/xbar_sched_func.sdc constraints/xbar_sched_shift.sdc
	$(call flat_case,$*,$(@D),$(ECO_LAYOUT))

macro-read-time: route eco-layout $(MACRO_CASES:%=$(FLAT_RUN)/%.tsv) $(MACRO_CASES:%=$(FLAT_ECO_RUN)/%.tsv)
	(echo "Counter macro read time at SS, func: $(TOP_FINAL) and $(ECO_LAYOUT) with $(ME_FINAL)"; echo; \
	 for run in $(FLAT_RUN) $(FLAT_ECO_RUN); do for case in $(MACRO_CASES); do \
	   grep -h "^MACRO \|^FLAT " $$run/$$case.log | sed "s|^|$$(basename $$run): |" || exit 1; \
	 done; done) > $(FLAT)/macro_read_time.txt
	cat $(FLAT)/macro_read_time.txt

.PHONY: macro-read-time
