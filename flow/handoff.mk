# HAND-OFF VIEWS
# Each corner's parasitics and timing view are written in a session of their
# own, because with several corners loaded the fast view takes the slow
# clock-to-output.
HANDOFF          = $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_TIMES    = $(HANDOFF)/times.txt
HANDOFF_FROM_DB ?= $(BUILD)/final.odb
HANDOFF_FROM_DEF ?= $(BUILD)/final.def
HANDOFF_FROM_GDS ?= $(BUILD)/final.gds
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift

# The plan's pins: 124 on the north edge, 118 east, 26 south and 4 at the
# south-west corner.
HANDOFF_SIGNAL_PINS = 272

HANDOFF_LEF     = $(HANDOFF)/$(TOP).lef
HANDOFF_NETLIST = $(HANDOFF)/$(TOP).v
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_CHAINS  = $(HANDOFF)/$(TOP)_scan_chains.txt
HANDOFF_SPARES  = $(HANDOFF)/$(TOP)_spares.tsv
HANDOFF_VIEWS   = $(HANDOFF)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
                  $(HANDOFF_SDCS) $(HANDOFF_CHAINS) $(HANDOFF_SPARES)

# Each mode's SDC is written for SS and for FF, the corners of sign-off, and
# read back at its own corner.
HANDOFF_SDC_CORNERS = ss ff
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
                    $(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_REFERENCES  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
                        $(HANDOFF_WORK)/timing_$(mode)_$(corner).txt))
STA             ?= sta

# A sign-off report, when given, is compared as well, such as
# HANDOFF_SIGNOFF_REPORT=build/signoff/nnd/report.json.
HANDOFF_SIGNOFF_REPORT ?=

# The timing views are written from a copy of the functional constraints
# without set_driving_cell, because the clock port's driver would be counted
# into every arc of the view.
MODEL_SDC       = $(HANDOFF_WORK)/$(TOP)_func_model.sdc

.PHONY: handoff

handoff: $(HANDOFF)/checked

# Run one step, keep its log and its run time, and show the tail of the log
# when it fails.
define handoff_step
	mkdir -p $(HANDOFF_WORK)
	start=$$(date +%s); \
	$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_TIMES)
endef

# LAYOUT
$(HANDOFF)/$(TOP).gds: $(HANDOFF_FROM_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_FROM_DB) flow/handoff.tcl flow/write_netlist.tcl
	$(call handoff_step,abstract,IN_DB=$< OUT_LEF=$(HANDOFF_LEF) OUT_NETLIST=$(HANDOFF_NETLIST) \
	  $(PNR_RUN) flow/handoff.tcl)

# PARASITICS
# OpenROAD extracts them from the final DEF with the kit's via resistances, as
# sign-off does. The router's own extraction gave 8% more wire capacitance
# and 6 ps less setup slack on the worst path. The kit has one set of rules,
# so every corner's file is the same.
$(HANDOFF_WORK)/$(TOP).spef: $(HANDOFF_FROM_DEF) flow/handoff_parasitics.tcl flow/via_resistance.tcl
	$(call handoff_step,parasitics,DEF=$< OUT_SPEF=$@ \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff_parasitics.tcl)

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_WORK)/$(TOP).spef
	cp $< $@

# TIMING
$(MODEL_SDC): $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_FROM_DB) $(HANDOFF)/$(TOP)_%.spef $(MODEL_SDC) flow/handoff_corner.tcl \
                         flow/constraints.tcl
	$(call handoff_step,corner_$*,CORNER=$* IN_DB=$< SPEF_FILE=$(HANDOFF)/$(TOP)_$*.spef SDC_FILE=$(MODEL_SDC) \
	  OUT_LIB=$@ $(PNR_RUN) flow/handoff_corner.tcl)

# CONSTRAINTS
# Each mode's committed constraints are timed at SS and FF, one corner a
# session as in sign-off, for the reference slacks and the register clock
# arrivals that the port budgets count from. This runs in OpenROAD, the timer
# of sign-off, because the router's timer takes the early arrival of an
# output delay's reference pin for setup (24 ps less slack on ext_ready) and
# gave an AXI input path 11 ps less slack.
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_WORK)/timing_%.txt: $(HANDOFF_FROM_DEF) $(HANDOFF_SPEFS) $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_timing.tcl \
                              flow/constraints.tcl
	$(call handoff_step,timing_$*,CORNER=$(call handoff_corner,$*) DEF=$< \
	  SPEF_FILE=$(HANDOFF)/$(TOP)_$(call handoff_corner,$*).spef SDC_FILE=constraints/$(TOP)_$(call handoff_mode,$*).sdc \
	  OUT_TIMING=$@ $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff_timing.tcl)

# The hand-off SDC holds every constraint as a plain number against the clock
# ports, with the -max port delays from SS and the -min ones from FF.
handoff_sdc = SDC_FILE=$(1) IN_DB=$(HANDOFF_FROM_DB) CORNER=$(call handoff_corner,$(2)) \
              TIMING=$(HANDOFF_WORK)/timing_$(2).txt OUT_SDC=$(3) HANDOFF_WORK=$(4) \
              $(PNR_RUN) flow/handoff_sdc.tcl

define handoff_sdc_rule
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: constraints/$(TOP)_$(1).sdc $(HANDOFF_FROM_DB) $(HANDOFF_WORK)/timing_$(1)_$(2).txt \
                                 flow/handoff_sdc.tcl flow/constraints.tcl
	$$(call handoff_step,sdc_$(1)_$(2),$$(call handoff_sdc,$$<,$(1)_$(2),$$@,$(HANDOFF_WORK)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# SCAN
# The chains are walked from each scan input to its output and compared with
# the stitch stage's list.
handoff_scan = IN_DB=$(HANDOFF_FROM_DB) STITCH_REPORT=$(1) OUT_CHAINS=$(2) $(PNR_RUN) flow/handoff_scan.tcl

$(HANDOFF_CHAINS): $(HANDOFF_FROM_DB) $(REPORTS)/scan_chains.txt flow/handoff_scan.tcl
	$(call handoff_step,scan,$(call handoff_scan,$(REPORTS)/scan_chains.txt,$@))

# SPARE CELLS
# The list of spare cells for later ECOs: name, cell, place, for flops the
# clock port, and whether an ECO uses it (none at this revision).
$(HANDOFF_SPARES): $(HANDOFF_FROM_DB) flow/handoff_spares.tcl
	$(call handoff_step,spares,IN_DB=$< OUT_SPARES=$@ \
	  $(PNR_RUN) flow/handoff_spares.tcl)

# CHECKS
# The abstract, netlist and parasitics are read back in one session, each
# timing view in a session of its own, and each mode's SDC in the plain timer
# with the netlist and parasitics alone, at SS and at FF. All checks run
# before the rule fails.
handoff_liberty_check = CORNER=$(1) HANDOFF_LIB=$(2) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt \
                        HANDOFF_WORK=$(3) $(OPENROAD) -no_splash -exit flow/handoff_check_liberty.tcl
handoff_sdc_check = MODE=$(1) CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$(3) \
                    HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef REFERENCE=$(HANDOFF_WORK)/timing_$(1)_$(2).txt \
                    SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) $(STA) -no_init -exit flow/handoff_check_sdc.tcl

$(HANDOFF)/checked: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCES) $(HANDOFF_SIGNOFF_REPORT) flow/handoff_check.tcl \
                    flow/handoff_check_liberty.tcl flow/handoff_check_sdc.tcl scripts/pin_faults.tcl $(PIN_MAP)
	rm -f $@ $(HANDOFF_WORK)/clock_to_output.txt
	status=0; \
	start=$$(date +%s); \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt HANDOFF_SIGNAL_PINS=$(HANDOFF_SIGNAL_PINS) \
	  $(OPENROAD) -no_splash -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/check_views.log 2>&1 || status=1; \
	echo "check_views $$(( $$(date +%s) - start )) s" >> $(HANDOFF_TIMES); \
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s); \
	  $(call handoff_liberty_check,$${corner},$(HANDOFF)/$(TOP)_$${corner}.lib,$(HANDOFF_WORK)) \
	    > $(HANDOFF_WORK)/check_$$corner.log 2>&1 || status=1; \
	  echo "check_$$corner $$(( $$(date +%s) - start )) s" >> $(HANDOFF_TIMES); \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    start=$$(date +%s); \
	    $(call handoff_sdc_check,$${mode},$${corner},$(HANDOFF)/$(TOP)_$${mode}_$${corner}.sdc) \
	      > $(HANDOFF_WORK)/check_sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    echo "check_sdc_$${mode}_$$corner $$(( $$(date +%s) - start )) s" >> $(HANDOFF_TIMES); \
	  done; \
	done; \
	awk '$$1 == "ss" { slow = $$2 } $$1 == "ff" { fast = $$2 } \
	  END { verdict = (fast > 0 && fast < slow) ? "PASS" : "FAIL"; \
	        printf "%s liberty: clock to llr_valid %.1f ps at ff, %.1f ps at ss\n", verdict, fast, slow }' \
	  $(HANDOFF_WORK)/clock_to_output.txt > $(HANDOFF_WORK)/check_corners.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL\|^Error\|^note" $(HANDOFF_WORK)/check_views.log \
	  $(addprefix $(HANDOFF_WORK)/check_,$(addsuffix .log,$(HANDOFF_CORNERS) corners)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	    $(HANDOFF_WORK)/check_sdc_$(mode)_$(corner).log)) || status=1; \
	! grep -q "^FAIL" $(HANDOFF_WORK)/check_corners.log || status=1; \
	exit $$status
	touch $@

# The bad inputs of these checks run with the other back-end cases.
test-backend-checks: $(HANDOFF)/checked
