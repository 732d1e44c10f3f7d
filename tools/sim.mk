# BENCH
# Runs the testbench outside sign-off, in Verilator and in the four-state
# simulator, from the project's root. The runs are the bench's plusargs in
# design.json. Verilator's own closing lines start with a dash and are
# skipped when the last line is judged.
SIM_RUN      ?= poppy sim
VERILATOR    ?= verilator
SIM_BUILD     = $(BUILD)/sim
SIM_THREADS  ?= 3
# The bench's main process is one coroutine of about 260,000 lines of C++,
# which the compiler takes over 15 minutes to optimise for size (Verilator's
# default OPT_FAST) and under one minute to build unoptimised, while each
# run takes seconds either way. The bench's builds are therefore unoptimised.
SIM_OPT      ?= -O0

BENCH_TOP     = nnd_tb
BENCH_FILES   = models/nnd_memory_trace.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
                tb/nnd_tb_model.sv tb/nnd_tb.sv
BENCH_RUNS   := $(shell python3 -c 'import json; \
                  print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# The RTL instantiates the LVT clock gate, and the kit ships cell models for
# RVT only, so a renamed copy is made in the build folder at run time.
KIT_SEQ_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS     = $(SIM_BUILD)/cells_lvt.v

.PHONY: bench bench-four-state bench-sizes xcheck xcheck-selftest

$(SIM_CELLS): $(KIT_SEQ_CELLS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/verilator/V$(BENCH_TOP): $(SIM_CELLS) $(RTL_FILES) $(BENCH_FILES)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -MAKEFLAGS OPT_FAST=$(SIM_OPT) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(@D) $(SIM_CELLS) $(RTL_FILES) $(BENCH_FILES)

bench: $(SIM_BUILD)/verilator/V$(BENCH_TOP)
	for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $< $${run//,/ } +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/$${run//[=+,]/_}.log 2>&1; \
	  grep -E "^(FIGURE|BENCH)" $(SIM_BUILD)/$${run//[=+,]/_}.log; \
	  grep -v "^- " $(SIM_BUILD)/$${run//[=+,]/_}.log | tail -n 1 | grep -qx "BENCH PASS"; \
	done

bench-four-state: $(SIM_CELLS)
	for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $(SIM_RUN) --top $(BENCH_TOP) --timescale 1ns/1ps $(SIM_CELLS) $(RTL_FILES) $(BENCH_FILES) \
	    $${run//,/ } +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/four_state_$${run//[=+,]/_}.log 2>&1; \
	  grep -E "^(FIGURE|BENCH)" $(SIM_BUILD)/four_state_$${run//[=+,]/_}.log; \
	  tail -n 1 $(SIM_BUILD)/four_state_$${run//[=+,]/_}.log | grep -qx "BENCH PASS"; \
	done

# RESET CHECK
# The bench's reset phase from an all-unknown start. A control output that is
# still unknown after reset fails the run.
XCHECK_RTL   ?= $(RTL_FILES)

xcheck: $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	$(SIM_RUN) --top $(BENCH_TOP) --timescale 1ns/1ps $(SIM_CELLS) $(XCHECK_RTL) $(BENCH_FILES) \
	  +test=xcheck +period_ns=$(PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/xcheck.log
	tail -n 1 $(SIM_BUILD)/xcheck.log | grep -qx "BENCH PASS"

# The check must fail on a block that leaves llr_valid unreset.
xcheck-selftest:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_RTL=tests/cases/nnd_unreset.sv

# OTHER SIZES
# The bench can't override the top's parameter, so each accepted size of
# HIDDEN runs on a copy of the top whose default is changed.
BENCH_SIZES   = 3 4

# Most of the time goes into the builds, which mostly run on one core, so
# the sizes are built side by side. The runs then go THREADS at a time, and
# each is judged by its log.
bench-sizes: $(SIM_CELLS)
	for size in $(BENCH_SIZES); do \
	  mkdir -p $(SIM_BUILD)/h$$size; \
	  sed 's/parameter int HIDDEN = [0-9]/parameter int HIDDEN = '$$size'/' rtl/nnd.sv > $(SIM_BUILD)/h$$size/nnd.sv; \
	  rm -f $(SIM_BUILD)/h$$size/obj/V$(BENCH_TOP); \
	  $(VERILATOR) --binary --timing -j $(SIM_THREADS) -MAKEFLAGS OPT_FAST=$(SIM_OPT) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(SIM_BUILD)/h$$size/obj $(SIM_CELLS) \
	    $(filter-out rtl/nnd.sv,$(RTL_FILES)) $(SIM_BUILD)/h$$size/nnd.sv $(BENCH_FILES) \
	    > $(SIM_BUILD)/h$$size/build.log 2>&1 & \
	done; \
	wait; \
	for size in $(BENCH_SIZES); do \
	  [ -x $(SIM_BUILD)/h$$size/obj/V$(BENCH_TOP) ] || { tail -n 20 $(SIM_BUILD)/h$$size/build.log; exit 1; }; \
	done
	for size in $(BENCH_SIZES); do \
	  for run in $(BENCH_RUNS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n || true; done; \
	    log=$(SIM_BUILD)/h$$size/$${run//[=+,]/_}.log; \
	    rm -f $$log; \
	    $(SIM_BUILD)/h$$size/obj/V$(BENCH_TOP) $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1 & \
	  done; \
	done; \
	wait; \
	failed=0; \
	for size in $(BENCH_SIZES); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(SIM_BUILD)/h$$size/$${run//[=+,]/_}.log; \
	    if grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then \
	      echo "== HIDDEN=$$size $$run: passes"; \
	    else \
	      echo "== HIDDEN=$$size $$run: fails"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
