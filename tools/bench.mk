# Top-level testbench runs in Verilator and in Poppy

# Runs by name; keep the threads at four or fewer
BENCH_RUNS ?= workload hotspot drain perm_change reset_first ring_phase ring_reset core_reset strobe ports weights
BENCH_JOBS ?= 4
POPPY_JOBS ?= 2
BENCH_OPT ?= -O1
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.851

# Sources as design.json lists them, with the macro model and the clock-gate cell
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + ['model/fakeregfile_32x46.v'] + d['bench']['files']))")

# Report each run as it ends, then fail when any run did not pass
define bench_summary
	@echo "bench: $(1) summary"; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  line=$$(cat $(BENCH_DIR)/$(1)/$$run.result); \
	  echo "  $$line"; \
	  case "$$line" in *"BENCH PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0
endef

.PHONY: bench-verilator bench-poppy

$(BENCH_DIR)/verilator/obj/bench: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building with Verilator ($(BENCH_OPT), $(BENCH_JOBS) jobs)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_SLOW=-O0 OPT_GLOBAL=$(BENCH_OPT)" \
	  --top-module xbar_sched_tb -Mdir $(BENCH_DIR)/verilator/obj -o bench \
	  $(BENCH_FILES) -v $(BENCH_CELLS) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m5 "%Error" $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/obj/bench
	@for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  printf "%-12s %6.2f s  %s\n" $$run $$seconds "$${verdict:-no verdict}" | tee $(BENCH_DIR)/verilator/$$run.result; \
	done
	$(call bench_summary,verilator)

# Poppy compiles and runs in one command; each run takes about two threads
bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "bench: running in Poppy ($(POPPY_JOBS) at a time)"
	@printf "%s\n" $(BENCH_RUNS) | xargs -P $(POPPY_JOBS) -I RUN sh -c '\
	  log=$(BENCH_DIR)/poppy/RUN.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
	    $(BENCH_FILES) -v $(BENCH_CELLS) --top xbar_sched_tb +test=RUN +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  asserts=$$(grep -c "AssertFail" $$log); \
	  [ $$status -eq 0 ] || verdict="$${verdict:-no verdict}, exit $$status, $$asserts design assertion failures"; \
	  printf "%-12s %6.2f s  %s\n" RUN $$seconds "$${verdict:-no verdict}" | tee $(BENCH_DIR)/poppy/RUN.result'
	$(call bench_summary,poppy)
