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

# One timing session for each mode and corner
$(FLAT_RUN)/%.tsv: $(FLAT_RUN)/merge_engine.spef $(FLAT_RUN)/xbar_sched.spef flow/flat_timing.tcl \
		constraints/xbar_sched_func.sdc constraints/xbar_sched_shift.sdc
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(@D) \
	TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(@D)/xbar_sched.spef \
	PARTITION_NETLIST=$(ME_FINAL)/final.v PARTITION_SPEF=$(@D)/merge_engine.spef \
		sta -threads $(THREADS) -no_splash -exit flow/flat_timing.tcl > $(@D)/$*.log 2>&1 || (tail -n 3 $(@D)/$*.log; false)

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
