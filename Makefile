SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# DESIGN
TOP          = nnd
HIDDEN      ?= 5
THREADS     ?= 4

# LEVELS
# Each speed grade is a level with its own sign-off configuration, build
# folder, layout and hand-off views, from the same RTL and scripts. The clock
# periods are set once, in the configuration's mode vars, and exported here
# for the constraints, the flow and the testbench.
LEVELS       = nnd nnd_1250
LEVEL       ?= nnd
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
BUILD        = build/$(LEVEL)
LEVEL_VARS  := $(shell python3 scripts/level.py vars $(SIGNOFF_CONFIG))
ifeq ($(LEVEL_VARS),)
$(error $(SIGNOFF_CONFIG) gives no clock periods)
endif
$(foreach assignment,$(LEVEL_VARS),$(eval export $(assignment)))

ifneq ($(wildcard design.json),)
design_list  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')
RTL_FILES   := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
else
RTL_FILES   := $(wildcard rtl/*.sv)
RTL_INCLUDES :=
endif

SDC_FUNC     = constraints/nnd_func.sdc
SDC_SHIFT    = constraints/nnd_shift.sdc
PLACED_NETLIST = $(BUILD)/6_dplace.v

# KIT
PLATFORM     = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM)/lib/NLDM

# LVT is the main flavour and comes first, so it sets the units and the default cells.
VT_FLAVOURS  = LVT RVT SLVT
VT_TAGS      = L R SL

cell_libs    = $(foreach vt,$(VT_FLAVOURS), \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_NAMES   = fakeram_256x128 fakeram7_64x256
SRAM_LIBS    = $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)

LIB_SS       = $(strip $(call cell_libs,SS) $(SRAM_LIBS))
LIB_TT       = $(strip $(call cell_libs,TT) $(SRAM_LIBS))
LIB_FF       = $(strip $(call cell_libs,FF) $(SRAM_LIBS))

LEF_TECH     = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
LEF_CELLS    = $(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LEF_MACROS   = $(foreach name,$(SRAM_NAMES),$(PLATFORM)/lef/$(name).lef)

# Registers map only to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 replace
# them later in the flow. Scan flops and clock gates come from the scan step and
# the RTL, never from synthesis.
DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

export TOP HIDDEN THREADS BUILD RTL_FILES RTL_INCLUDES SDC_FUNC SDC_SHIFT
export LIB_SS LIB_TT LIB_FF LEF_TECH LEF_CELLS LEF_MACROS DONT_USE

include tools/tools.mk
include flow/stages.mk
include flow/backend.mk
include flow/handoff.mk
include flow/draws.mk

# SYNTHESIS
.PHONY: all level synth equiv-synth clean levels check-levels FORCE

all:
	for level in $(LEVELS); do $(MAKE) --no-print-directory level LEVEL=$$level; done

level: synth place final gds

synth: $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc

# HIDDEN and the periods change the netlist, so their values are kept in a
# file that changes with them.
$(BUILD)/synth.params: FORCE
	mkdir -p $(@D)
	echo "HIDDEN=$(HIDDEN) $(LEVEL_VARS)" | cmp -s - $@ || echo "HIDDEN=$(HIDDEN) $(LEVEL_VARS)" > $@

$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(BUILD)/synth.params
	mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/1_synth.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

# EQUIVALENCE
.PHONY: equiv-placed test-equiv-fails

equiv-synth: $(BUILD)/equiv_synth/equivalent

equiv-placed: $(BUILD)/equiv_placed/equivalent

test-equiv-fails: $(BUILD)/equiv_swapped/different

$(PLACED_NETLIST): $(BUILD)/6_dplace.odb flow/write_netlist.tcl
	mkdir -p $(BUILD)/logs
	IN_DB=$< OUT_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/logs/6_dplace_netlist.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_dplace_netlist.log; exit 1; }

clean:
	rm -rf $(BUILD)

# Each level's design file is design.json with the level's clock periods,
# written by scripts/level.py. The check fails when either has drifted.
levels:
	for level in $(filter-out nnd,$(LEVELS)); do python3 scripts/level.py design signoff/$$level.toml designs/$$level.json; done

check-levels:
	for level in $(LEVELS); do python3 scripts/level.py check signoff/$$level.toml; done

# CONTINUOUS INTEGRATION
# Each step is a make of its own, run in this order, and the first failure
# ends the run.
CI_STEPS       = model-tests check-levels function xcheck bench-sizes synth place layout-checks equiv-placed equiv-fails \
                 scan early nnd_1250-place nnd_1250-equiv-placed nnd_1250-early
CI_TIMES       = build/ci_times.txt
SIGNOFF_OUT    = build/signoff

.PHONY: ci $(addprefix ci-,$(filter-out nnd_%,$(CI_STEPS)))

ci:
	@mkdir -p $(dir $(CI_TIMES))
	@rm -f $(CI_TIMES)
	@passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES); \
	  [ $$failed -eq 0 ] || break; \
	done; \
	echo "ci: $$passed passed, $$failed failed" | tee -a $(CI_TIMES); \
	[ $$failed -eq 0 ]

# Finding no tests is a failure, as is pytest's own exit 5.
# The faster grade is placed, proved and held to its limits too.
ci-nnd_1250-%:
	$(MAKE) --no-print-directory ci-$* LEVEL=nnd_1250

ci-model-tests:
	test -n "$(wildcard tests/test_*.py)" || { echo "ci: no model tests in tests/"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/

ci-function:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j $(THREADS) \
	  | tee $(SIGNOFF_OUT)/ci-function.log
	tail -n 1 $(SIGNOFF_OUT)/ci-function.log | grep -q "^SIGNOFF PARTIAL"
	! grep -Eq '"status": "(fail|error)"' $(SIGNOFF_OUT)/ci-function/report.json

ci-check-levels: check-levels

ci-xcheck: xcheck xcheck-selftest

ci-bench-sizes: bench-sizes

ci-synth: synth

ci-place: place

ci-layout-checks: check-floorplan check-slices test-layout-checks

ci-equiv-placed: equiv-placed

ci-equiv-fails: test-equiv-fails

ci-scan: scan-sim test-scan-sim-fails

# PARTIAL is the best verdict of an early run. The report is read as well, so
# that a failed check under a pending row still fails CI.
ci-early: $(BUILD)/6_dplace.def
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/ci-early-$(LEVEL) -j $(THREADS) \
	  | tee $(SIGNOFF_OUT)/ci-early-$(LEVEL).log
	tail -n 1 $(SIGNOFF_OUT)/ci-early-$(LEVEL).log | grep -q "^SIGNOFF PARTIAL"
	! grep -Eq '"status": "(fail|error)"' $(SIGNOFF_OUT)/ci-early-$(LEVEL)/report.json

# SIGN-OFF
# Each level is built again from an empty build folder up to its GDS, then
# judged by the sign-off command and the project's own scripts. Each step is a
# make of its own. The sign-off command runs in the background while the
# hand-off views are written and the own checks run, since none of them
# reads the other's results. After a failed build step the steps that need
# the layout are skipped, and every other step still runs, so that all
# results are known. A step that fails while signoff/open_steps lists its
# name counts as open (a row LEVEL:STEP), as does the command's own OPEN
# verdict. The command's own rows stay in tb/pending, whose keys must
# name its checks.
# The command runs with --release unless SIGNOFF_RELEASE is 0, so its PASS
# is also the release verdict.
SIGNOFF_FROM_CLEAN ?= 1
SIGNOFF_RELEASE  ?= 1
SIGNOFF_BUILD    = synth floorplan scan gplace spares stitch place cts route $(if $(filter 1,$(ECO)),eco) final gds
SIGNOFF_CHECKS   = signoff-command handoff scan-sim xcheck reports check-floorplan check-slices test-backend-checks
SIGNOFF_RTL_ONLY = xcheck
SIGNOFF_STEPS    = $(SIGNOFF_OUT)/make_signoff_$(LEVEL)
SIGNOFF_TABLE    = $(SIGNOFF_OUT)/make_signoff_$(LEVEL).txt
SIGNOFF_PENDING  = signoff/open_steps

.PHONY: signoff signoff-level signoff-command

signoff-command:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release) -j $(THREADS) --out $(SIGNOFF_OUT)/$(LEVEL)

# Every level is signed off in turn, and each one's table is kept.
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: level $$level"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	echo; \
	for level in $(LEVELS); do \
	  echo "level $$level"; \
	  cat $(SIGNOFF_OUT)/make_signoff_$$level.txt; \
	  echo; \
	done; \
	exit $$status

signoff-level:
	@mkdir -p $(SIGNOFF_STEPS); \
	rm -f $(SIGNOFF_STEPS)/*.log $(SIGNOFF_STEPS)/*.status; \
	printf "%-18s %-8s %8s\n" step result seconds > $(SIGNOFF_TABLE); \
	built=1; \
	passed=0; \
	open=0; \
	failed=0; \
	skipped=0; \
	command_pid=""; \
	record() { \
	  step=$$1; result=$$2; start=$$3; log=$(SIGNOFF_STEPS)/$$step.log; \
	  if [ $$step = signoff-command ] && [ $$result != skipped ]; then \
	    case "$$(grep "^SIGNOFF " $$log | tail -n 1)" in \
	      "SIGNOFF PASS"*) result=passed ;; \
	      "SIGNOFF OPEN"*) result=open ;; \
	      *) result=failed ;; \
	    esac; \
	  elif [ $$result = failed ] && [ -f $(SIGNOFF_PENDING) ] && grep -q "^$(LEVEL):$$step[[:space:]]" $(SIGNOFF_PENDING); then \
	    result=open; \
	  fi; \
	  case " $(SIGNOFF_BUILD) " in *" $$step "*) [ $$result = passed ] || built=0 ;; esac; \
	  case $$result in \
	    passed) passed=$$((passed + 1)) ;; \
	    open) open=$$((open + 1)) ;; \
	    failed) failed=$$((failed + 1)) ;; \
	    skipped) skipped=$$((skipped + 1)) ;; \
	  esac; \
	  [ $$result = passed ] || [ $$result = skipped ] || tail -n 5 $$log; \
	  printf "%-18s %-8s %8s\n" $$step $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_TABLE); \
	}; \
	for step in $(if $(filter 1,$(SIGNOFF_FROM_CLEAN)),clean) $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS); do \
	  log=$(SIGNOFF_STEPS)/$$step.log; \
	  start=$$(date +%s); \
	  case $$step in \
	    scan-sim) args="SCAN_NETLIST=$(HANDOFF_NETLIST)" ;; \
	    check-floorplan | check-slices) args="CHECK_DEF=$(FINAL_DEF)" ;; \
	    *) args="" ;; \
	  esac; \
	  case " $(SIGNOFF_RTL_ONLY) " in *" $$step "*) needs_layout=0 ;; *) needs_layout=1 ;; esac; \
	  if [ $$built -eq 0 ] && [ $$needs_layout -eq 1 ]; then \
	    record $$step skipped $$start; \
	  elif [ $$step = signoff-command ]; then \
	    command_start=$$start; \
	    { if $(MAKE) --no-print-directory $$step > $$log 2>&1; then echo 0; else echo 1; fi > $(SIGNOFF_STEPS)/$$step.status; } & \
	    command_pid=$$!; \
	  elif $(MAKE) --no-print-directory $$step $$args > $$log 2>&1; then \
	    record $$step passed $$start; \
	  else \
	    record $$step failed $$start; \
	  fi; \
	done; \
	if [ -n "$$command_pid" ]; then \
	  wait $$command_pid || true; \
	  record signoff-command $$([ "$$(cat $(SIGNOFF_STEPS)/signoff-command.status)" = 0 ] && echo passed || echo failed) $$command_start; \
	fi; \
	echo; \
	cat $(SIGNOFF_TABLE); \
	echo "signoff: $$passed passed, $$open open, $$failed failed, $$skipped skipped" | tee -a $(SIGNOFF_TABLE); \
	[ $$failed -eq 0 ] && [ $$skipped -eq 0 ]
