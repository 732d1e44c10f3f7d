# FUNCTIONAL ECO 1
# The patched copy of the RTL, testbench and model, shared by the ECO
# levels, and the ECO's stages on the base level's routed layout.

ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
PATCHED_FROM = $(wildcard rtl/*.sv tb/*.sv tb/*.tcl model/*.py)

.PHONY: patched eco1 eco1-edit eco1-route eco1-repair

patched: $(PATCHED)/applied

$(PATCHED)/applied: $(ECO_PATCHES) $(PATCHED_FROM)
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp -r rtl tb model $(PATCHED)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(PATCHED) < $$patch; done
	touch $@

ifneq ($(ECO_BASE),)

$(RTL_FILES): $(PATCHED)/applied ;

BASE_BUILD   = build/$(ECO_BASE)
BASE_DB      = $(BASE_BUILD)/final.odb
EDIT_DB      = $(BUILD)/10_edit.odb
ECO_ROUTE_DB = $(BUILD)/11_route.odb
REPAIR_DB    = $(BUILD)/12_repair.odb
ECO_COMMON   = flow/corners.tcl flow/constraints.tcl flow/scan_enable.tcl \
               flow/timing_summary.tcl flow/via_resistance.tcl

eco1: $(REPAIR_DB)
eco1-edit: $(EDIT_DB)
eco1-route: $(ECO_ROUTE_DB)
eco1-repair: $(REPAIR_DB)

# The base level is built by its own make when its layout is missing.
$(BASE_DB) $(BASE_BUILD)/final.def $(BASE_BUILD)/3_scan.odb:
	$(MAKE) --no-print-directory final LEVEL=$(ECO_BASE)

# The edit list holds the patched netlist's cones of every register whose
# next state changed, found by simulating both synthesized netlists.
$(EDIT_DB): export EDITS = $(REPORTS)/eco1_edits.tsv
$(EDIT_DB): export START_CHAINS = $(BASE_BUILD)/reports/scan_chains.txt
$(EDIT_DB): $(BASE_DB) $(NETLIST) $(BASE_BUILD)/1_synth.v flow/eco1_cones.py flow/eco1_edit.tcl flow/queries.tcl
	mkdir -p $(REPORTS) $(LOGS)
	cp $(BASE_BUILD)/reports/slices.tsv $(REPORTS)/slices.tsv
	python3 flow/eco1_cones.py $(BASE_BUILD)/1_synth.v $(NETLIST) $(EDITS) $(LIB_SS) $(LEF_CELLS) $(LEF_MACROS) \
	  > $(REPORTS)/eco1_cones.txt
	$(call run_stage,flow/eco1_edit.tcl,$<)

# Only the patch's nets are routed, in a scratch session from DEF that holds
# every other net as special wires, and their wiring is spliced into the
# patched DEF.
ECO_ROUTE_SCRIPTS = flow/eco1_route.tcl flow/eco1_scratch.tcl flow/eco1_splice.py flow/eco1_load.tcl
ECO_WORK     = $(BUILD)/eco1_work

# Routes the nets listed in $(2) of database $(1), and those over the new
# cells listed in $(3), into the database $@.
define route_patch
	mkdir -p $(ECO_WORK) $(LOGS) $(REPORTS); \
	start=$$(date +%s); \
	export NEW_CELLS=$(3) ROUTED_NETS=$(REPORTS)/$(notdir $(basename $@))_nets.txt STAGE=$(notdir $(basename $@)) UNROUTED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_unrouted.def \
	  ROUTED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_scratch.def SPLICED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_spliced.def; \
	log=$(LOGS)/$(notdir $(basename $@)); \
	ROUTE_NETS=$(2) IN_DB=$(1) $(PNR_RUN) flow/eco1_route.tcl > $$log.log 2>&1 || { tail -n 30 $$log.log; exit 1; }; \
	ROUTE_NETS=$$ROUTED_NETS $(PNR_RUN) flow/eco1_scratch.tcl > $${log}_scratch.log 2>&1 || { tail -n 30 $${log}_scratch.log; exit 1; }; \
	python3 flow/eco1_splice.py $$UNROUTED_DEF $$ROUTED_DEF $$ROUTED_NETS $$SPLICED_DEF; \
	OUT_DB=$@ $(PNR_RUN) flow/eco1_load.tcl > $${log}_load.log 2>&1 || { tail -n 30 $${log}_load.log; exit 1; }; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt
endef

$(ECO_ROUTE_DB): $(EDIT_DB) $(ECO_ROUTE_SCRIPTS)
	$(call route_patch,$<,$(REPORTS)/eco1_nets.txt,$(REPORTS)/eco1_added.txt)

# The whole design is timed at SS and FF and repaired where it misses. The
# repair's own nets are routed as the patch's were, and fill goes in last.
REPAIR_EDIT_DB  = $(BUILD)/12_repair_edit.odb
REPAIR_ROUTE_DB = $(BUILD)/12_repair_routed.odb

$(REPAIR_EDIT_DB): $(ECO_ROUTE_DB) flow/eco1_repair.tcl $(ECO_COMMON)
	$(call run_stage,flow/eco1_repair.tcl,$<)

$(REPAIR_ROUTE_DB): $(REPAIR_EDIT_DB) $(ECO_ROUTE_SCRIPTS)
	if [ -s $(REPORTS)/eco1_repair_nets.txt ]; then \
	  $(call route_patch,$<,$(REPORTS)/eco1_repair_nets.txt,$(REPORTS)/eco1_repair_added.txt); \
	else \
	  cp $< $@; \
	fi

$(REPAIR_DB): $(REPAIR_ROUTE_DB) flow/eco1_fill.tcl
	$(call run_stage,flow/eco1_fill.tcl,$<)

endif

# ECO SHAPES
# The new cells and the rerouted wires, for the map of sampled DRC windows.
ifneq ($(ECO_BASE),)
.PHONY: eco1-boxes
eco1-boxes: $(REPORTS)/eco1_boxes.tsv

$(REPORTS)/eco1_boxes.tsv: $(FINAL_DB) flow/eco1_boxes.tcl
	IN_DB=$< OUT_BOXES=$@ CELL_LISTS="$(REPORTS)/eco1_added.txt $(REPORTS)/eco1_repair_added.txt" \
	  NET_LISTS="$(REPORTS)/11_route_nets.txt $(wildcard $(REPORTS)/12_repair_routed_nets.txt)" \
	  $(PNR_RUN) flow/eco1_boxes.tcl > $(LOGS)/eco1_boxes.log 2>&1 || { tail -n 20 $(LOGS)/eco1_boxes.log; exit 1; }
endif

# SAMPLED DRC
# Sign-off's deck runs on a draw of the die's 21 by 13 windows. Seeds 1 to 4
# draw again, each in its own folder, and the ECO's windows are counted
# against all draws.
DRC_SEEDS    = 1 2 3 4
DRC_DRAWS    = $(SIGNOFF_OUT)/$(LEVEL)/drc $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_$(LEVEL)_seed$(seed)/drc)

.PHONY: drc-draws drc-windows

drc-draws:
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed \
	    > $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed.log 2>&1; \
	  tail -n 1 $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed.log; \
	done

drc-windows: $(if $(ECO_BASE),$(REPORTS)/eco1_boxes.tsv)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(FINAL_DEF)); \
	$(PYTHON_EXE) scripts/drc_windows.py $(if $(ECO_BASE),--eco $(REPORTS)/eco1_boxes.tsv) $$die 21 13 $(DRC_DRAWS) \
	  | tee $(REPORTS)/drc_windows.txt

# MUTANT DRAWS
# Sign-off's default draw does not reach the limit logic, so further draws,
# each in its own folder, mutate it.
MUTANT_SEEDS = 2 5 9 12 13

.PHONY: mutant-draws

mutant-draws: $(PATCHED)/applied
	for seed in $(MUTANT_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only mutants --seed $$seed -j $(THREADS) --out $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed \
	    > $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR) +mutants" $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log || tail -n 3 $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log; \
	done

# PICTURE
# The ECO's new cells (red) and rerouted wires (blue) over the die, for the
# README.
ifneq ($(ECO_BASE),)
.PHONY: eco1-picture
eco1-picture: doc/images/$(LEVEL)_changes.png

doc/images/$(LEVEL)_changes.png: $(FINAL_GDS) $(REPORTS)/eco1_boxes.tsv flow/eco1_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco1_picture.py $(FINAL_GDS) $(REPORTS)/eco1_boxes.tsv $@
endif
