# FUNCTIONAL ECO
# The patched copy of the RTL, testbench and model, shared by the ECO
# levels, the routing of a patch's nets beside held wires, and the checks
# of an ECO layout.

ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
PATCHED_FROM = $(wildcard rtl/*.sv tb/*.sv tb/*.tcl model/*.py)

.PHONY: patched

patched: $(PATCHED)/applied

$(PATCHED)/applied: $(ECO_PATCHES) $(PATCHED_FROM)
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp -r rtl tb model $(PATCHED)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(PATCHED) < $$patch; done
	touch $@

ifneq ($(ECO_BASE),)

$(RTL_FILES): $(PATCHED)/applied ;

# Only the patch's nets are routed, in a scratch session from DEF that holds
# every other net as special wires, and their wiring is spliced into the
# patched DEF.
ECO_ROUTE_SCRIPTS = flow/eco_route.tcl flow/eco_route_scratch.tcl flow/eco_route_splice.py flow/eco_route_load.tcl
ECO_WORK     = $(BUILD)/eco_work

# Routes the nets listed in $(2) of database $(1), and those over the new
# cells listed in $(3), into the database $@.
define route_patch
	mkdir -p $(ECO_WORK) $(LOGS) $(REPORTS); \
	start=$$(date +%s); \
	export NEW_CELLS=$(3) ROUTED_NETS=$(REPORTS)/$(notdir $(basename $@))_nets.txt STAGE=$(notdir $(basename $@)) UNROUTED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_unrouted.def \
	  ROUTED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_scratch.def SPLICED_DEF=$(ECO_WORK)/$(notdir $(basename $@))_spliced.def; \
	log=$(LOGS)/$(notdir $(basename $@)); \
	ROUTE_NETS=$(2) IN_DB=$(1) $(PNR_RUN) flow/eco_route.tcl > $$log.log 2>&1 || { tail -n 30 $$log.log; exit 1; }; \
	ROUTE_NETS=$$ROUTED_NETS $(PNR_RUN) flow/eco_route_scratch.tcl > $${log}_scratch.log 2>&1 || { tail -n 30 $${log}_scratch.log; exit 1; }; \
	python3 flow/eco_route_splice.py $$UNROUTED_DEF $$ROUTED_DEF $$ROUTED_NETS $$SPLICED_DEF; \
	OUT_DB=$@ $(PNR_RUN) flow/eco_route_load.tcl > $${log}_load.log 2>&1 || { tail -n 30 $${log}_load.log; exit 1; }; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt
endef

endif

# ECO SHAPES
# The new cells and the rerouted wires, for the map of sampled DRC windows.
ifneq ($(ECO_BASE),)
.PHONY: eco-boxes
eco-boxes: $(REPORTS)/eco_boxes.tsv

$(REPORTS)/eco_boxes.tsv: $(FINAL_DB) flow/eco_boxes.tcl
	IN_DB=$< OUT_BOXES=$@ CELL_LISTS="$(REPORTS)/eco1_added.txt $(REPORTS)/eco1_repair_added.txt" \
	  NET_LISTS="$(REPORTS)/11_route_nets.txt $(wildcard $(REPORTS)/12_repair_routed_nets.txt)" \
	  $(PNR_RUN) flow/eco_boxes.tcl > $(LOGS)/eco_boxes.log 2>&1 || { tail -n 20 $(LOGS)/eco_boxes.log; exit 1; }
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

drc-windows: $(if $(ECO_BASE),$(REPORTS)/eco_boxes.tsv)
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(FINAL_DEF)); \
	$(PYTHON_EXE) scripts/drc_windows.py $(if $(ECO_BASE),--eco $(REPORTS)/eco_boxes.tsv) $$die 21 13 $(DRC_DRAWS) \
	  | tee $(REPORTS)/drc_windows.txt

# MUTANT DRAWS
# Draws beside sign-off's default one, each in its own folder.
MUTANT_SEEDS = 2 5 9 12 13

.PHONY: mutant-draws

mutant-draws: $(if $(ECO_BASE),$(PATCHED)/applied)
	for seed in $(MUTANT_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only mutants --seed $$seed -j $(THREADS) --out $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed \
	    > $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR) +mutants" $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log || tail -n 3 $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log; \
	done

# PICTURE
# The ECO's new cells (red) and rerouted wires (blue) over the die, for the
# README.
ifneq ($(ECO_BASE),)
.PHONY: eco-picture
eco-picture: doc/images/$(LEVEL)_changes.png

doc/images/$(LEVEL)_changes.png: $(FINAL_GDS) $(REPORTS)/eco_boxes.tsv flow/eco_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco_picture.py $(FINAL_GDS) $(REPORTS)/eco_boxes.tsv $@
endif
