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

# PATCHED BENCH ON THE RELEASED RTL
# The testbench and model patches alone, over the RTL of design.json. The
# patched bench must fail there, so the target passes only when some run
# fails. Each failing run is listed with its failed check, at which the run
# stops.
BASE_BENCH   = $(SIGNOFF_OUT)/patched_bench_on_base
BASE_RTL    := $(call design_list,files)
BENCH_PATCHES = $(filter-out %_rtl.patch,$(ECO_PATCHES))

.PHONY: patched-bench-fails

patched-bench-fails: $(SIM_CELLS)
	rm -rf $(BASE_BENCH)
	mkdir -p $(BASE_BENCH)
	cp -r tb model $(BASE_BENCH)/
	for patch in $(BENCH_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(BASE_BENCH) < $$patch; done
	$(VERILATOR) --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(BASE_BENCH)/obj $(SIM_CELLS) $(BASE_RTL) \
	  models/nnd_memory_trace.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
	  $(BASE_BENCH)/tb/nnd_tb_model.sv $(BASE_BENCH)/tb/nnd_tb.sv > $(BASE_BENCH)/build.log 2>&1 \
	  || { tail -n 30 $(BASE_BENCH)/build.log; exit 1; }
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BASE_BENCH)/$${run//[=+,]/_}.log; \
	  $(BASE_BENCH)/obj/V$(BENCH_TOP) $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then \
	    echo "== $$run: passes"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$run: fails"; \
	    grep -E "BENCH FAIL" $$log | sed 's/ (clk cycle [0-9]*)$$//' | sort | uniq -c; \
	  fi; \
	done; \
	echo "patched bench on the released RTL: $$failed runs fail"; \
	[ $$failed -gt 0 ]

ifneq ($(ECO_BASE),)

$(RTL_FILES): $(PATCHED)/applied ;

BASE_BUILD   = build/$(ECO_BASE)
BASE_DB      = $(BASE_BUILD)/final.odb
EDIT_DB      = $(BUILD)/10_edit.odb
ECO_ROUTE_DB = $(BUILD)/11_route.odb
BUFFER_DB    = $(BUILD)/12_buffer.odb
REROUTE_DB   = $(BUILD)/12_reroute.odb
REPAIR_DB    = $(BUILD)/13_repair.odb
ECO_COMMON   = flow/corners.tcl flow/constraints.tcl flow/scan_enable.tcl \
               flow/timing_summary.tcl flow/via_resistance.tcl

.PHONY: eco2 eco2-edit eco2-route eco2-buffer eco2-repair

eco2: $(REPAIR_DB)
eco2-edit: $(EDIT_DB)
eco2-route: $(ECO_ROUTE_DB)
eco2-buffer: $(REROUTE_DB)
eco2-repair: $(REPAIR_DB)

# The base level is built by its own make when its layout is missing.
$(BASE_DB) $(BASE_BUILD)/final.def $(BASE_BUILD)/final.v $(BASE_BUILD)/3_scan.odb:
	$(MAKE) --no-print-directory final LEVEL=$(ECO_BASE)

# ECO 2 EDIT
# The changed registers' cones of the patched netlist, cut at nets that the
# base layout has, are mapped onto the spare cells' types, with the cuts'
# arrivals in the base as input delays, and bound to free spares. The base's chain list and slice slots stand, as no flop is added.
ECO_WORK     = $(BUILD)/eco_work

# A group holds two each of INV, NAND2 and NOR2 and one of the other gates.
# The cone maps onto all of them but XOR2. Without AND2 and OR2, the 800 ps
# grade's cone needed three AO22 near the register file, whose channel
# between two sample stores holds no group, and one went 45 um away; with
# them the cone's decode is shallower and spreads over more groups.
SPARE_MAP_CELLS = INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO22x1 OAI21x1
EDIT_SCRIPTS = flow/eco.mk flow/eco_cones.py flow/eco2_places.tcl flow/eco2_cone_sdc.py tools/eco_map.tcl \
               flow/eco2_bind.py flow/eco2_edit.tcl

$(EDIT_DB): export EDITS = $(REPORTS)/eco2_edits.tsv
$(EDIT_DB): export PROJECTION = $(REPORTS)/eco2_projection.txt
$(EDIT_DB): export BASE_SPEF = $(BASE_BUILD)/final.spef
$(EDIT_DB): $(BASE_DB) $(BASE_BUILD)/final.def $(BASE_BUILD)/final.v $(NETLIST) $(EDIT_SCRIPTS) $(ECO_COMMON)
	mkdir -p $(REPORTS) $(LOGS) $(ECO_WORK)
	cp $(BASE_BUILD)/reports/slices.tsv $(BASE_BUILD)/reports/scan_chains.txt $(REPORTS)/
	python3 flow/eco_cones.py $(BASE_BUILD)/final.v $(NETLIST) $(ECO_WORK)/cone.v $(REPORTS)/eco2_ports.tsv \
	  --avoid $(BASE_BUILD)/final.def $(LIB_SS) $(LEF_CELLS) $(LEF_MACROS) > $(REPORTS)/eco2_cones.txt
	IN_DB=$< BASE_SPEF=$(BASE_BUILD)/final.spef PLACES=$(ECO_WORK)/places.tsv PORTS=$(REPORTS)/eco2_ports.tsv \
	  BLOCKS=$(ECO_WORK)/blocks.tsv $(PNR_RUN) flow/eco2_places.tcl > $(LOGS)/eco2_places.log 2>&1 || { tail -n 30 $(LOGS)/eco2_places.log; exit 1; }
	python3 flow/eco2_cone_sdc.py $(ECO_WORK)/places.tsv $(REPORTS)/eco2_ports.tsv $(CLK_PERIOD_PS) $(ECO_WORK)/cone.sdc
	CONE=$(ECO_WORK)/cone.v MAP_SDC=$(ECO_WORK)/cone.sdc MAPPED=$(ECO_WORK)/cone_mapped.v \
	  SPARE_TYPES="$(addsuffix _ASAP7_75t_R,$(SPARE_MAP_CELLS))" \
	  $(SPARE_MAP_RUN) > $(REPORTS)/eco2_map.txt 2>&1 || { tail -n 30 $(REPORTS)/eco2_map.txt; exit 1; }
	python3 flow/eco2_bind.py --blocks $(ECO_WORK)/blocks.tsv $(ECO_WORK)/places.tsv $(REPORTS)/eco2_ports.tsv $(ECO_WORK)/cone_mapped.v $(EDITS) \
	  $(LEF_CELLS) $(LEF_MACROS) > $(REPORTS)/eco2_binding.txt
	$(call run_stage,flow/eco2_edit.tcl,$<)

# Only the patch's nets are routed, in a scratch session from DEF that holds
# every other net as special wires, and their wiring is spliced into the
# patched DEF.
ECO_ROUTE_SCRIPTS = flow/eco_route.tcl flow/eco_route_scratch.tcl flow/eco_route_splice.py flow/eco_route_load.tcl

# Routes the nets listed in $(2) of database $(1) whole, those over the new
# cells listed in $(3) too, and a branch to the new pins of each net listed
# in $(4), into the database $@. Where the router finds no access to an old
# pin that anchors a branch (the net's held wires may shut it in), the
# scratch route runs again with that pin barred as an anchor.
define route_patch
	mkdir -p $(ECO_WORK) $(LOGS) $(REPORTS); \
	start=$$(date +%s); \
	stage=$(notdir $(basename $@)); \
	export NEW_CELLS=$(3) BRANCH_NETS=$(4) ANCHORS=$(ECO_WORK)/$${stage}_anchors.tsv \
	  ROUTED_NETS=$(REPORTS)/$${stage}_nets.txt STAGE=$$stage UNROUTED_DEF=$(ECO_WORK)/$${stage}_unrouted.def \
	  ROUTED_DEF=$(ECO_WORK)/$${stage}_scratch.def SPLICED_DEF=$(ECO_WORK)/$${stage}_spliced.def; \
	log=$(LOGS)/$$stage; \
	ROUTE_NETS=$(2) IN_DB=$(1) $(PNR_RUN) flow/eco_route.tcl > $$log.log 2>&1 || { tail -n 30 $$log.log; exit 1; }; \
	export NO_ACCESS=$(ECO_WORK)/$${stage}_no_access.txt; \
	: > $$NO_ACCESS; \
	for try in 1 2 3 4; do \
	  if ROUTE_NETS=$$ROUTED_NETS $(PNR_RUN) flow/eco_route_scratch.tcl > $${log}_scratch.log 2>&1; then break; fi; \
	  pin=$$(grep -o "No access point for [^ ]*" $${log}_scratch.log | head -n 1 | cut -d" " -f5); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $$NO_ACCESS || [ $$try = 4 ]; then tail -n 30 $${log}_scratch.log; exit 1; fi; \
	  echo "$$pin" >> $$NO_ACCESS; \
	  echo "eco route: no access to $$pin, so a branch is anchored elsewhere"; \
	done; \
	python3 flow/eco_route_splice.py $$UNROUTED_DEF $$ROUTED_DEF $$ROUTED_NETS $$SPLICED_DEF $(if $(4),$$ANCHORS); \
	OUT_DB=$@ $(PNR_RUN) flow/eco_route_load.tcl > $${log}_load.log 2>&1 || { tail -n 30 $${log}_load.log; exit 1; }; \
	echo "$$stage $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt
endef

# ECO 2 ROUTE
# Metal only: the patch is routed on M2 to M5, so that M6 and above, and
# the vias from V5 up, stay as the base has them.
$(ECO_ROUTE_DB): export ROUTE_TOP = M5
$(ECO_ROUTE_DB): $(EDIT_DB) $(ECO_ROUTE_SCRIPTS)
	$(call route_patch,$<,$(REPORTS)/eco2_nets_whole.txt,,$(REPORTS)/eco2_nets_branch.txt)

# ECO 2 REPAIR
# The routed patch is timed at SS on extracted wires. A patch net over the
# slew limit gets a free spare buffer beside its driver, and the nets that
# this changes are routed as the patch's were. The whole design is then
# timed at SS and FF, and what is left is reported.
$(BUFFER_DB): export PLACES = $(ECO_WORK)/places.tsv
$(BUFFER_DB): $(ECO_ROUTE_DB) flow/eco2_buffer.tcl $(ECO_COMMON)
	$(call run_stage,flow/eco2_buffer.tcl,$<)

$(REROUTE_DB): export ROUTE_TOP = M5
$(REROUTE_DB): $(BUFFER_DB) $(ECO_ROUTE_SCRIPTS)
	if [ -s $(REPORTS)/eco2_buffer_nets.txt ]; then \
	  $(call route_patch,$<,$(REPORTS)/eco2_buffer_nets.txt,,); \
	else \
	  cp $< $@ && cp $(<:.odb=.def) $(@:.odb=.def) && : > $(REPORTS)/12_reroute_nets.txt; \
	fi

$(REPAIR_DB): $(REROUTE_DB) flow/eco2_repair.tcl $(ECO_COMMON)
	$(call run_stage,flow/eco2_repair.tcl,$<)

endif

# ECO SHAPES
# The new cells and the rerouted wires, for the map of sampled DRC windows.
ifneq ($(ECO_BASE),)
.PHONY: eco-boxes
eco-boxes: $(REPORTS)/eco_boxes.tsv

$(REPORTS)/eco_boxes.tsv: $(FINAL_DB) flow/eco_boxes.tcl
	IN_DB=$< OUT_BOXES=$@ CELL_LISTS="$(REPORTS)/eco2_used.txt $(REPORTS)/eco2_buffer_used.txt" \
	  NET_LISTS="$(REPORTS)/11_route_nets.txt $(REPORTS)/12_reroute_nets.txt" \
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
	mkdir -p $(SIGNOFF_OUT)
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
	mkdir -p $(SIGNOFF_OUT)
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

# SPARE PICTURE
# The spare cells (red) over the routed base layout, for the README.
.PHONY: spares-picture
spares-picture: doc/images/$(LEVEL)_spares.png

doc/images/$(LEVEL)_spares.png: $(FINAL_GDS) $(REPORTS)/spares.tsv scripts/spare_boxes.py flow/eco_picture.py
	mkdir -p $(@D)
	python3 scripts/spare_boxes.py $(REPORTS)/spares.tsv $(FINAL_DEF) $(REPORTS)/spare_boxes.tsv $(LEF_MACROS)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco_picture.py $(FINAL_GDS) $(REPORTS)/spare_boxes.tsv $@
