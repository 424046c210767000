# Tool commands for the build

# Pin the thread count of every run
THREADS ?= 8

# Synthesis: $(call synthesize,top,sdc,folder,words)
synthesize = gatesyn tools/synth.tcl top=$(1) sdc=$(2) out=$(3) threads=$(THREADS) $(4) > $(3)/synth.log 2>&1

# Layout step: $(call layout,script,log,variables)
layout = env LAYOUT_HOOKS=tools/layout_hooks.tcl $(3) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Versions for tools/README.rst
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# Simulator run for the own tests: compile and run in one command
SIM_RUN = poppy sim --threads 1 --build-threads 2 --seed 1
