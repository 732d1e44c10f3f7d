# SCAN SHIFT
# A known pattern is shifted through every chain of the stitched netlist in
# the four-state simulator, with the kit's cell models and no delays. The
# netlist defaults to the detail-placed one, and SCAN_NETLIST picks another,
# such as the routed netlist of the hand-off views.
SCAN_NETLIST   ?= $(PLACED_NETLIST)
SCAN_CHAINS    ?= $(BUILD)/reports/scan_chains.txt
SCAN_SIM        = $(BUILD)/scan_sim
SCAN_DIR        = $(SCAN_SIM)/$(notdir $(basename $(SCAN_NETLIST)))
SCAN_TOP        = nnd_scan_tb
SCAN_MODELS     = models/nnd_memory_trace.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv
SCAN_CASES      = tests/cases/scan

# The kit ships cell models for RVT only, so the LVT and SLVT cells get
# renamed copies in the build folder.
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v \
                    SIMPLE_RVT_TT_201020.v)
SCAN_CELLS      = $(foreach tag,R L SL,$(SCAN_SIM)/cells_$(tag).v)

# One run of the testbench on the chain list $(1), logged to $(2).
scan_shift      = $(SIM_RUN) --top $(SCAN_TOP) --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR) \
                    $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_NETLIST) tb/nnd_scan_tb.sv +chains=$(1) > $(2) 2>&1

.PHONY: scan-sim test-scan-sim-fails

$(SCAN_SIM)/cells_%.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The stitch stage writes the chain list beside its database.
$(BUILD)/reports/scan_chains.txt: $(BUILD)/5_stitch.odb ;

$(SCAN_DIR)/nnd_scan_probes.svh: $(SCAN_NETLIST) tb/nnd_scan_probes.tcl
	mkdir -p $(@D)
	tclsh tb/nnd_scan_probes.tcl $< $@

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS) $(SCAN_DIR)/nnd_scan_probes.svh
	$(call scan_shift,$(SCAN_CHAINS),$(SCAN_DIR)/shift.log) || { tail -n 30 $(SCAN_DIR)/shift.log; exit 1; }
	grep -E "^chain |scan flops" $(SCAN_DIR)/shift.log
	tail -n 1 $(SCAN_DIR)/shift.log | grep -qx "SCAN PASS"

# BAD INPUTS
# Two flops of chain 3 change places in one copy of the chain list, and one
# flop of chain 5 is left out of another. The testbench must name the
# swapped flops, and the flop and the scan output of the shortened chain.
test-scan-sim-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS) $(SCAN_DIR)/nnd_scan_probes.svh
	awk -f $(SCAN_CASES)/chains_swapped.awk $(SCAN_CHAINS) > $(SCAN_DIR)/chains_swapped.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_DIR)/chains_swapped.txt
	! $(call scan_shift,$(SCAN_DIR)/chains_swapped.txt,$(SCAN_DIR)/chains_swapped.log)
	grep -q "^FAIL chain 3 order 10 " $(SCAN_DIR)/chains_swapped.log
	grep -q "^FAIL chain 3 order 11 " $(SCAN_DIR)/chains_swapped.log
	awk -f $(SCAN_CASES)/chains_missing.awk $(SCAN_CHAINS) > $(SCAN_DIR)/chains_missing.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_DIR)/chains_missing.txt
	! $(call scan_shift,$(SCAN_DIR)/chains_missing.txt,$(SCAN_DIR)/chains_missing.log)
	grep -q "^FAIL .* is a scan flop of the netlist but on no chain" $(SCAN_DIR)/chains_missing.log
	grep -q "^FAIL scan_out\[5\] " $(SCAN_DIR)/chains_missing.log
	@echo "scan shift: 2 bad chain lists caught"
