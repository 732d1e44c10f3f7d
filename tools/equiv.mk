# JOB
EQUIV_CLOCKS    = clk axi_clk
EQUIV_WALL_S    = 3600
empty          :=
space          := $(empty) $(empty)
comma          := ,
quoted_list     = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call quoted_list,$(LIB_SS))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call quoted_list,$(EQUIV_CLOCKS))
control_rule: off
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'equiv.log'
endef

# SYNTHESIS NETLIST AGAINST RTL
EQUIV_SYNTH_DIR = $(BUILD)/equiv_synth

$(EQUIV_SYNTH_DIR):
	mkdir -p $@

# The job file is written as the recipe is expanded, so the folder must exist first.
$(EQUIV_SYNTH_DIR)/equivalent: $(BUILD)/1_synth.v | $(EQUIV_SYNTH_DIR)
	rm -rf $(EQUIV_SYNTH_DIR)/in $@
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(LIB_SS)) -G HIDDEN=$(HIDDEN) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --findings $(EQUIV_SYNTH_DIR)/in/ref.found \
	  -o $(EQUIV_SYNTH_DIR)/in/ref.v $(RTL_FILES)
	cp $(BUILD)/1_synth.v $(EQUIV_SYNTH_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(EQUIV_SYNTH_DIR)/in/stages
	$(file > $(EQUIV_SYNTH_DIR)/job.yaml,$(equiv_job))
	@# The checker refuses paths through links and inputs in its own folder, so it
	@# runs in the resolved folder with every input one level below.
	cd $$(realpath $(EQUIV_SYNTH_DIR)) && $(EQUIV_RUN) job.yaml
	touch $@

# PLACED NETLIST AGAINST RTL
# The stitched chains drive scan_out, which the RTL ties low, so the port is
# taken off the reference and off a copy of the netlist, and scan_en is held
# low in the job.
EQUIV_PLACED_DIR  = $(BUILD)/equiv_placed
EQUIV_SWAPPED_DIR = $(BUILD)/equiv_swapped
EQUIV_SCAN_REF    = $(BUILD)/equiv_scan_ref/ref.v
SCAN_OUTPUTS      = scan_out
GATE_SWAP         = tests/cases/equiv_gate_swap.sed
SWAPPED_OUTPUT    = llr_data[0]

$(EQUIV_SCAN_REF): $(RTL_FILES) $(BUILD)/synth.params
	mkdir -p $(@D)
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(LIB_SS)) -G HIDDEN=$(HIDDEN) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --remove-port $(SCAN_OUTPUTS) --findings $(@D)/ref.found \
	  -o $@ $(RTL_FILES)

$(EQUIV_PLACED_DIR) $(EQUIV_SWAPPED_DIR):
	mkdir -p $@

# Fills a job folder ($(1)) with the scan reference, the netlist without its
# scan outputs, the synthesis stages as hints and the job file.
define scan_job
	rm -rf $(1)/in $(1)/report.json $(1)/equiv.log
	mkdir -p $(1)/in
	cp $(EQUIV_SCAN_REF) $(EQUIV_SCAN_REF).boxes $(1)/in/
	sed -z -E -e 's/,\s*$(SCAN_OUTPUTS)\)/)/' \
	  -e 's/\boutput\s+(\[[0-9]+:0\]\s+)?$(SCAN_OUTPUTS);/wire \1$(SCAN_OUTPUTS);/' \
	  $(PLACED_NETLIST) > $(1)/in/net.v
	! grep -q "output.*\b$(SCAN_OUTPUTS);" $(1)/in/net.v
	cp -r $(BUILD)/synth_stages $(1)/in/stages
	$(file > $(1)/job.yaml,$(equiv_job))
	$(file >> $(1)/job.yaml,constants: {scan_en: 0})
endef

$(EQUIV_PLACED_DIR)/equivalent: $(PLACED_NETLIST) $(EQUIV_SCAN_REF) | $(EQUIV_PLACED_DIR)
	rm -f $@
	$(call scan_job,$(EQUIV_PLACED_DIR))
	cd $$(realpath $(EQUIV_PLACED_DIR)) && $(EQUIV_RUN) job.yaml
	touch $@

# BAD INPUT
# The port buffer of llr_data[0] in a copy of the placed netlist becomes an
# inverter, and the job must report that output as different (exit 1). No
# answer or a refused input fails the test.
$(EQUIV_SWAPPED_DIR)/different: $(PLACED_NETLIST) $(EQUIV_SCAN_REF) $(GATE_SWAP) | $(EQUIV_SWAPPED_DIR)
	rm -f $@
	$(call scan_job,$(EQUIV_SWAPPED_DIR))
	sed -z -E -f $(GATE_SWAP) $(EQUIV_SWAPPED_DIR)/in/net.v > $(EQUIV_SWAPPED_DIR)/in/swapped.v
	! cmp -s $(EQUIV_SWAPPED_DIR)/in/net.v $(EQUIV_SWAPPED_DIR)/in/swapped.v
	mv $(EQUIV_SWAPPED_DIR)/in/swapped.v $(EQUIV_SWAPPED_DIR)/in/net.v
	cd $$(realpath $(EQUIV_SWAPPED_DIR)); \
	status=0; \
	$(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?; \
	tail -n 2 run.log; \
	[ $$status -eq 1 ] || { echo "swapped gate: exit $$status, expected 1 (not equivalent)"; exit 1; }; \
	grep -qF "difference for PO: $(SWAPPED_OUTPUT)" run.log
	touch $@
