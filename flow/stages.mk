# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for the picture, the checks and sign-off.

REPORTS      = $(BUILD)/reports
LOGS         = $(BUILD)/logs

export PLATFORM
export NETLIST      = $(BUILD)/1_synth.v
export SDC_FILE     = $(SDC_FUNC)
export REPORTS
export PIN_MAP      = flow/pin_map.tsv

FLOORPLAN_DB = $(BUILD)/2_floorplan.odb
SCAN_DB      = $(BUILD)/3_scan.odb
GPLACE_DB    = $(BUILD)/4_gplace.odb
SPARES_DB    = $(BUILD)/4_spares.odb
STITCH_DB    = $(BUILD)/5_stitch.odb
DPLACE_DB    = $(BUILD)/6_dplace.odb

LAYOUT_COMMON = flow/libraries.tcl flow/queries.tcl flow/constraints.tcl flow/check_placed.tcl

.PHONY: floorplan scan gplace spares stitch place check-floorplan check-slices test-layout-checks

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
gplace: $(GPLACE_DB)
spares: $(SPARES_DB)
stitch: $(STITCH_DB)
place: $(DPLACE_DB) $(REPORTS)/6_dplace.png

# Run one stage script, keep its log and its run time, and show the tail of the
# log when it fails.
define run_stage
	mkdir -p $(LOGS) $(REPORTS)
	start=$$(date +%s); \
	IN_DB=$(2) OUT_DB=$@ $(PNR_RUN) $(1) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(notdir $(basename $@)).log; exit 1; }; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt
endef

$(FLOORPLAN_DB): $(NETLIST) $(SDC_FUNC) $(PIN_MAP) flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/floorplan.tcl,)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl flow/libraries.tcl flow/queries.tcl
	$(call run_stage,flow/scan_swap.tcl,$<)

$(GPLACE_DB): $(SCAN_DB) flow/place_global.tcl flow/slices.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/place_global.tcl,$<)

$(SPARES_DB): $(GPLACE_DB) flow/spares.tcl flow/libraries.tcl
	$(call run_stage,flow/spares.tcl,$<)

$(STITCH_DB): $(SPARES_DB) flow/scan_stitch.tcl flow/libraries.tcl
	$(call run_stage,flow/scan_stitch.tcl,$<)

$(DPLACE_DB): $(STITCH_DB) flow/place_detail.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/place_detail.tcl,$<)

# Each stage writes its DEF beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb ;

# PICTURE
$(REPORTS)/6_dplace.png: $(DPLACE_DB) flow/picture.tcl
	DEF=$(BUILD)/6_dplace.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/6_dplace_picture.log 2>&1 \
	  || { tail -n 30 $(LOGS)/6_dplace_picture.log; exit 1; }

# CHECKS
# The checks read DEF, so they run in the open tool. CHECK_DEF picks another
# design to check. The keep-outs hold only once cells are legal, so the
# floorplan check wants a detailed placement or later.
CHECK_DEF   ?= $(BUILD)/6_dplace.def
CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
CHECK_SLICES    = $(OPENROAD) -no_splash -exit scripts/check_slices.tcl
CHECK_PINS      = $(OPENROAD) -no_splash -exit scripts/check_pins.tcl

check-floorplan: $(CHECK_DEF) $(BUILD)/3_scan.odb
	DEF=$(CHECK_DEF) START_DEF=$(BUILD)/3_scan.def CHAINS=$(REPORTS)/scan_chains.txt SLOTS=$(REPORTS)/slices.tsv \
	  $(CHECK_FLOORPLAN)
	DEF=$(CHECK_DEF) $(CHECK_PINS)

check-slices: $(CHECK_DEF)
	DEF=$(CHECK_DEF) SLOTS=$(REPORTS)/slices.tsv $(CHECK_SLICES)

# BAD INPUTS
# Each case must stop the flow's own checks or the check scripts with the
# message given, and the clean floorplan and good cases must pass.
CASES = tests/cases/layout
CASE_RUN = IN_DB=$(FLOORPLAN_DB) $(PNR_RUN) tests/layout_case.tcl
CASE_LOGS = $(LOGS)/cases

test-layout-checks: $(FLOORPLAN_DB) $(DPLACE_DB)
	mkdir -p $(CASE_LOGS)
	$(CASE_RUN) > $(CASE_LOGS)/clean.log 2>&1
	! SDC_FILE=$(CASES)/sdc_no_match.sdc $(CASE_RUN) > $(CASE_LOGS)/sdc_no_match.log 2>&1
	grep -q "port 'rst_in' not found" $(CASE_LOGS)/sdc_no_match.log
	! SDC_FILE=$(CASES)/sdc_clocks_only.sdc $(CASE_RUN) > $(CASE_LOGS)/sdc_clocks_only.log 2>&1
	grep -q "unconstrained endpoints" $(CASE_LOGS)/sdc_clocks_only.log
	! CASE=$(CASES)/macro_overlap.tcl $(CASE_RUN) > $(CASE_LOGS)/macro_overlap.log 2>&1
	grep -q "overlap" $(CASE_LOGS)/macro_overlap.log
	! CASE=$(CASES)/macro_outside_core.tcl $(CASE_RUN) > $(CASE_LOGS)/macro_outside_core.log 2>&1
	grep -q "lies outside the core" $(CASE_LOGS)/macro_outside_core.log
	! CASE=$(CASES)/macro_off_track.tcl $(CASE_RUN) > $(CASE_LOGS)/macro_off_track.log 2>&1
	grep -q "off the M4 tracks" $(CASE_LOGS)/macro_off_track.log
	! CASE=$(CASES)/supply_unconnected.tcl $(CASE_RUN) > $(CASE_LOGS)/supply_unconnected.log 2>&1
	grep -q "is not on a POWER net" $(CASE_LOGS)/supply_unconnected.log
	DEF=$(CASES)/floorplan_good.def START_DEF=$(CASES)/floorplan_start.def CHAINS=$(CASES)/floorplan_good_chains.txt \
	  SLOTS=$(CASES)/slices_slots.tsv $(CHECK_FLOORPLAN) > $(CASE_LOGS)/floorplan_good.log 2>&1
	! DEF=$(CASES)/floorplan_turned_macro.def START_DEF=$(CASES)/floorplan_start.def CHAINS=$(CASES)/floorplan_good_chains.txt \
	  SLOTS=$(CASES)/slices_slots.tsv $(CHECK_FLOORPLAN) > $(CASE_LOGS)/floorplan_turned_macro.log 2>&1
	grep -q "is R0, planned R180" $(CASE_LOGS)/floorplan_turned_macro.log
	! DEF=$(CASES)/floorplan_chain_on_synchronizer.def START_DEF=$(CASES)/floorplan_start.def \
	  CHAINS=$(CASES)/floorplan_chain_on_synchronizer.txt SLOTS=$(CASES)/slices_slots.tsv $(CHECK_FLOORPLAN) \
	  > $(CASE_LOGS)/floorplan_chain.log 2>&1
	grep -q "ends on synchronizer first stage" $(CASE_LOGS)/floorplan_chain.log
	DEF=$(BUILD)/6_dplace.def START_DEF=$(BUILD)/3_scan.def CHAINS=$(REPORTS)/scan_chains.txt \
	  SLOTS=$(REPORTS)/slices.tsv $(CHECK_FLOORPLAN) > $(CASE_LOGS)/floorplan_spares_good.log 2>&1
	! DEF=$(BUILD)/6_dplace.def START_DEF=$(BUILD)/3_scan.def CHAINS=$(REPORTS)/scan_chains.txt \
	  SLOTS=$(REPORTS)/slices.tsv CASE=$(CASES)/spares_group_missing.tcl $(CHECK_FLOORPLAN) \
	  > $(CASE_LOGS)/spares_group_missing.log 2>&1
	grep -q "no spare group within" $(CASE_LOGS)/spares_group_missing.log
	DEF=$(BUILD)/6_dplace.def $(CHECK_PINS) > $(CASE_LOGS)/pins_good.log 2>&1
	! DEF=$(BUILD)/6_dplace.def CASE=$(CASES)/pin_moved.tcl $(CHECK_PINS) > $(CASE_LOGS)/pin_moved.log 2>&1
	grep -q "pin ext_data\[3\] is M4 at 203.430 16.332" $(CASE_LOGS)/pin_moved.log
	! DEF=$(BUILD)/6_dplace.def CASE=$(CASES)/strap_moved.tcl $(CHECK_PINS) > $(CASE_LOGS)/strap_moved.log 2>&1
	grep -q "VDD strap 0 on M9 is at" $(CASE_LOGS)/strap_moved.log
	DEF=$(CASES)/slices_placed.def SLOTS=$(CASES)/slices_slots.tsv $(CHECK_SLICES) > $(CASE_LOGS)/slices_good.log 2>&1
	! DEF=$(CASES)/slices_placed.def SLOTS=$(CASES)/slices_slots_two_rows_off.tsv $(CHECK_SLICES) > $(CASE_LOGS)/slices_far.log 2>&1
	grep -q "2.00 rows from its slot" $(CASE_LOGS)/slices_far.log
	@echo "layout checks: 12 bad inputs caught, 5 good inputs passed"
