# Own checks of the routed levels and the RTL's reset

.PHONY: scan-shift x-check check-targets

CHECKS_DIR ?= build/checks

# Scan shift through every chain, the partition alone and the top with it
scan-shift: route
	SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift PARTITION_NETLIST=$(ME)/final.v TOP_NETLIST=$(TOP)/final.v \
	  tests/run_scan_shift.sh

# Unknown control outputs after reset, in the four-state simulator
x-check:
	SIM_RUN="$(SIM_RUN)" X_CHECK_DIR=$(CHECKS_DIR)/x_check tests/run_x_check.sh

# Utilization, SLVT share and port register skew, one session a corner
# $(call check_targets,level,corner,variables)
check_targets = @mkdir -p $(CHECKS_DIR); echo "targets: $(1) at $(2), log in $(CHECKS_DIR)/targets_$(1)_$(2).log"; \
	LEVEL=$(1) CORNER=$(2) DEF=build/$(1)/final.def OUT=$(CHECKS_DIR) $(3) openroad -no_splash -exit flow/check_targets.tcl \
	  > $(CHECKS_DIR)/targets_$(1)_$(2).log 2>&1; \
	status=$$?; grep -E "^targets:|^Error" $(CHECKS_DIR)/targets_$(1)_$(2).log; exit $$status

check-targets: route views-merge_engine
	$(call check_targets,merge_engine,SS)
	$(call check_targets,merge_engine,FF)
	$(call check_targets,xbar_sched,SS,PARTITION_DEF=$(ME)/final.def $(TOP_BLOCKS))
	$(call check_targets,xbar_sched,FF,PARTITION_DEF=$(ME)/final.def $(TOP_BLOCKS))

# Own checks on planted faults from tests/cases/, each of which must fail
NEGATIVE_DIR ?= $(CHECKS_DIR)/negative

model-check-negative:
	NEGATIVE_DIR=$(NEGATIVE_DIR) tests/run_negative_checks.sh model

partition-test-negative:
	NEGATIVE_DIR=$(NEGATIVE_DIR) tests/run_negative_checks.sh partition

negative-checks:
	$(MAKE) EQUIV_THREADS=2 EQUIV_NEGATIVE_DIR=$(NEGATIVE_DIR)/equiv equiv-negative
	$(MAKE) model-check-negative partition-test-negative

.PHONY: model-check-negative partition-test-negative negative-checks
