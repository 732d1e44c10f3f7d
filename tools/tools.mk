# SYNTHESIS
SYNTH       ?= gatesyn
SYNTH_RUN    = $(SYNTH) tools/synth.tcl
SYNTH_REF    = $(SYNTH) ref

# LAYOUT
PNR         ?= laypnr
PNR_RUN      = $(PNR) -threads $(THREADS) -exit

# pictures and DEF reading
OPENROAD    ?= openroad

# SIMULATION
SIM         ?= poppy
SIM_RUN      = $(SIM) sim

# EQUIVALENCE
EQUIV       ?= eqcheck
EQUIV_RUN    = $(EQUIV) --config

include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk

# COST OF THE ECO HOOKS
# The same synthesis without the keep attributes, beside the real one.
HOOKS_BUILD  = $(BUILD)/without_keeps

.PHONY: hook-cost

hook-cost: $(BUILD)/1_synth.v
	mkdir -p $(HOOKS_BUILD)
	BUILD=$(HOOKS_BUILD) IGNORE_KEEPS=1 $(SYNTH_RUN) > $(HOOKS_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(HOOKS_BUILD)/synth.log; exit 1; }
	printf "%-16s %8s %12s\n" synthesis cells area | tee $(REPORTS)/hook_cost.txt
	for folder in $(BUILD) $(HOOKS_BUILD); do \
	  awk -v name=$$([ $$folder = $(BUILD) ] && echo with_keeps || echo without_keeps) \
	    '$$3 == "cells" { printf "%-16s %8d %12.3f\n", name, $$1, $$2; found = 1 } END { exit !found }' \
	    $$folder/reports/synth_cells.txt; \
	done | tee -a $(REPORTS)/hook_cost.txt
