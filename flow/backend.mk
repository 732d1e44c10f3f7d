# BACK END

CTS_DB       = $(BUILD)/7_cts.odb
ROUTE_DB     = $(BUILD)/8_route.odb
ECO_DB       = $(BUILD)/9_eco.odb
FINAL_DB     = $(BUILD)/final.odb
FINAL_DEF    = $(BUILD)/final.def
FINAL_GDS    = $(BUILD)/final.gds

BACKEND_COMMON = flow/corners.tcl flow/constraints.tcl flow/scan_enable.tcl flow/slice_registers.tcl \
                 flow/timing_summary.tcl

# ECO=1 puts the ECO round between routing and the final database. It is off
# unless the routed design has violations left to mend.
ECO         ?= 0
FINAL_FROM   = $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB))

.PHONY: cts route eco final gds reports endpoints limit-endpoints test-backend-checks picture

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DEF) $(REPORTS)/final.png
gds: $(FINAL_GDS)

$(CTS_DB): $(DPLACE_DB) flow/clock_tree.tcl flow/clock_arrivals.tcl $(BACKEND_COMMON)
	$(call run_stage,flow/clock_tree.tcl,$<)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl $(BACKEND_COMMON)
	$(call run_stage,flow/route.tcl,$<)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl flow/via_resistance.tcl $(BACKEND_COMMON)
	$(call run_stage,flow/eco.tcl,$<)

$(FINAL_DB): $(FINAL_FROM) flow/final.tcl flow/via_resistance.tcl $(BACKEND_COMMON)
	$(call run_stage,flow/final.tcl,$<)

# PICTURE AND GDS
$(REPORTS)/final.png: $(FINAL_DEF) flow/picture.tcl
	DEF=$(FINAL_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	  || { tail -n 30 $(LOGS)/final_picture.log; exit 1; }

KLAYOUT     ?= klayout
GDS_CELLS    = $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(KLAYOUT) -zz -rd design=$(FINAL_DEF) -rd out=$@ -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS)" -rd cells="$(GDS_CELLS)" \
	  -r flow/merge_gds.py > $(LOGS)/final_gds.log 2>&1 \
	  || { tail -n 30 $(LOGS)/final_gds.log; exit 1; }

# MEASUREMENTS
# Each script prints PASS or FAIL lines and exits 1 on a miss. The reports
# are kept whether they pass or not, and the rule fails after all have run.
MEASURE_DEF ?= $(FINAL_DEF)
MEASURE      = $(OPENROAD) -no_splash -exit

reports: $(MEASURE_DEF) $(BUILD)/3_scan.odb
	mkdir -p $(REPORTS)
	status=0; \
	DEF=$(MEASURE_DEF) $(MEASURE) scripts/report_clocks.tcl > $(REPORTS)/clocks.txt 2>&1 || status=1; \
	DEF=$(MEASURE_DEF) START_DEF=$(BUILD)/3_scan.def $(MEASURE) scripts/check_utilization.tcl \
	  > $(REPORTS)/utilization.txt 2>&1 || status=1; \
	DEF=$(MEASURE_DEF) $(MEASURE) scripts/check_vt.tcl > $(REPORTS)/vt.txt 2>&1 || status=1; \
	DEF=$(MEASURE_DEF) SLOTS=$(REPORTS)/slices.tsv $(CHECK_SLICES) > $(REPORTS)/slices_routed.txt 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL" $(REPORTS)/clocks.txt $(REPORTS)/utilization.txt $(REPORTS)/vt.txt $(REPORTS)/slices_routed.txt; \
	exit $$status

# PORT PATHS
# The worst slack of each interface's port paths, for the run records.
.PHONY: ports
ports: $(MEASURE_DEF)
	mkdir -p $(REPORTS)
	DEF=$(MEASURE_DEF) $(MEASURE) scripts/report_ports.tcl > $(REPORTS)/ports.txt 2>&1 \
	  || { tail -n 5 $(REPORTS)/ports.txt; exit 1; }
	grep -A6 "^interface" $(REPORTS)/ports.txt

# BAD INPUTS
# Each case must make its check fail with the message given. The routed
# design and its hand-off views are the good inputs, in the reports and
# hand-off rules.
BACKEND_CASES = tests/cases/backend

test-backend-checks: $(FINAL_DEF)
	mkdir -p $(CASE_LOGS)
	! DEF=$(FINAL_DEF) CASE=$(BACKEND_CASES)/clocks_port_register_late.tcl $(MEASURE) scripts/report_clocks.tcl \
	  > $(CASE_LOGS)/clocks_port_register_late.log 2>&1
	grep -q "^FAIL clk slow port registers within" $(CASE_LOGS)/clocks_port_register_late.log
	! DEF=$(FINAL_DEF) CASE=$(BACKEND_CASES)/clocks_axi_root_slow.tcl $(MEASURE) scripts/report_clocks.tcl \
	  > $(CASE_LOGS)/clocks_axi_root_slow.log 2>&1
	grep -q "^FAIL axi_clk slow mean" $(CASE_LOGS)/clocks_axi_root_slow.log
	! DEF=$(FINAL_DEF) CASE=$(BACKEND_CASES)/clocks_sram_gate_slow.tcl $(MEASURE) scripts/report_clocks.tcl \
	  > $(CASE_LOGS)/clocks_sram_gate_slow.log 2>&1
	grep -q "^FAIL u_sample_0_lo.u_macro clock at slow: .* ps, -[0-9.]* ps before" $(CASE_LOGS)/clocks_sram_gate_slow.log
	! DEF=$(FINAL_DEF) START_DEF=$(BACKEND_CASES)/utilization_start_low.def $(MEASURE) scripts/check_utilization.tcl \
	  > $(CASE_LOGS)/utilization_start_low.log 2>&1
	grep -q "^FAIL starting utilization 41" $(CASE_LOGS)/utilization_start_low.log
	! DEF=$(BACKEND_CASES)/vt_slvt_heavy.def $(MEASURE) scripts/check_vt.tcl > $(CASE_LOGS)/vt_slvt_heavy.log 2>&1
	grep -q "^FAIL SLVT share 44.4%" $(CASE_LOGS)/vt_slvt_heavy.log
	awk -f $(BACKEND_CASES)/sdc_port_shifted.awk $(HANDOFF)/$(TOP)_func_ss.sdc > $(CASE_LOGS)/sdc_port_shifted.sdc
	! $(call handoff_sdc_check,func,ss,$(CASE_LOGS)/sdc_port_shifted.sdc) > $(CASE_LOGS)/sdc_port_shifted.log 2>&1
	grep -Eq "^FAIL sdc func ss: setup of .* off: fe_valid -(9\.99|10\.00)" $(CASE_LOGS)/sdc_port_shifted.log
	cat $(BACKEND_CASES)/sdc_sources_helper.sdc $(HANDOFF)/$(TOP)_func_ss.sdc > $(CASE_LOGS)/sdc_sources_helper.sdc
	! $(call handoff_sdc_check,func,ss,$(CASE_LOGS)/sdc_sources_helper.sdc) > $(CASE_LOGS)/sdc_sources_helper.log 2>&1
	grep -q "^FAIL sdc func ss: sdc_sources_helper.sdc holds 'source'" $(CASE_LOGS)/sdc_sources_helper.log
	cat $(HANDOFF)/$(TOP)_func_ss.sdc $(BACKEND_CASES)/sdc_defines_helper.sdc > $(CASE_LOGS)/sdc_defines_helper.sdc
	! $(call handoff_sdc_check,func,ss,$(CASE_LOGS)/sdc_defines_helper.sdc) > $(CASE_LOGS)/sdc_defines_helper.log 2>&1
	grep -q "^FAIL sdc func ss: the session holds the sign-off helper: at_mean_arrival" $(CASE_LOGS)/sdc_defines_helper.log
	cat $(SDC_FUNC) $(BACKEND_CASES)/sdc_lost_command.sdc > $(CASE_LOGS)/sdc_lost_command.sdc
	! $(call handoff_sdc,$(CASE_LOGS)/sdc_lost_command.sdc,func_ss,$(CASE_LOGS)/sdc_lost_command_out.sdc,$(CASE_LOGS)) \
	  > $(CASE_LOGS)/sdc_lost_command.log 2>&1
	grep -q "lost 'set_operating_conditions'" $(CASE_LOGS)/sdc_lost_command.log
	awk -f tests/cases/scan/chains_missing.awk $(REPORTS)/scan_chains.txt > $(CASE_LOGS)/scan_chains_missing.txt
	! $(call handoff_scan,$(CASE_LOGS)/scan_chains_missing.txt,$(CASE_LOGS)/scan_chains_missing_out.txt) \
	  > $(CASE_LOGS)/scan_chains_missing.log 2>&1
	grep -q "chain 5 has [0-9]* flops, the stitch report [0-9]*" $(CASE_LOGS)/scan_chains_missing.log
	! CASE=$(BACKEND_CASES)/scan_outputs_crossed.tcl $(call handoff_scan,$(REPORTS)/scan_chains.txt,$(CASE_LOGS)/scan_outputs_crossed.txt) \
	  > $(CASE_LOGS)/scan_outputs_crossed.log 2>&1
	grep -q "chain 1 ends at scan_out\[2\], not at scan_out\[1\]" $(CASE_LOGS)/scan_outputs_crossed.log
	awk -f $(BACKEND_CASES)/liberty_fe_valid_untimed.awk $(HANDOFF)/$(TOP)_ss.lib > $(CASE_LOGS)/liberty_fe_valid_untimed.lib
	! $(call handoff_liberty_check,ss,$(CASE_LOGS)/liberty_fe_valid_untimed.lib,$(CASE_LOGS)) \
	  > $(CASE_LOGS)/liberty_fe_valid_untimed.log 2>&1
	grep -q "^FAIL liberty ss: no timed setup path from r_fe_valid into fe_valid" $(CASE_LOGS)/liberty_fe_valid_untimed.log
	awk -f $(BACKEND_CASES)/lef_pin_moved.awk $(HANDOFF_LEF) > $(CASE_LOGS)/lef_pin_moved.lef
	! HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_LEF=$(CASE_LOGS)/lef_pin_moved.lef HANDOFF_SPEFS= \
	  HANDOFF_PORTS=$(CASE_LOGS)/lef_pin_moved_ports.txt HANDOFF_SIGNAL_PINS=$(HANDOFF_SIGNAL_PINS) \
	  $(OPENROAD) -no_splash -exit flow/handoff_check.tcl > $(CASE_LOGS)/lef_pin_moved.log 2>&1
	grep -q "pin s_axi_wdata\[5\] is M5 at 98.892 128.478" $(CASE_LOGS)/lef_pin_moved.log
	@echo "backend checks: 13 bad inputs caught"


# README PICTURE
# The committed picture of each level's routed block, with the wires hidden
# so that the cells and macros show.
picture: doc/images/$(LEVEL)_layout.png

doc/images/$(LEVEL)_layout.png: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(@D)
	DEF=$(FINAL_DEF) IMAGE=$@ WIDTH=600 HIDE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/readme_picture.log 2>&1 \
	  || { tail -n 30 $(LOGS)/readme_picture.log; exit 1; }

# LIMIT ENDPOINTS
# The output LLR register and the sequencer's command registers, which the
# output limit of ECO 1 changes, at SS and FF in functional mode.
LIMIT_ENDPOINTS = u_datapath.u_layer2.llr_data*/D u_sequencer.queue_*/D u_sequencer.pass_*/D

limit-endpoints: $(FINAL_DEF)
	mkdir -p $(REPORTS)
	for corner in ss ff; do \
	  DEF=$(FINAL_DEF) CORNER=$$corner SDC_FILE=$(SDC_FUNC) COUNT=0 ENDPOINTS="$(LIMIT_ENDPOINTS)" \
	    $(MEASURE) scripts/report_endpoints.tcl > $(REPORTS)/limit_endpoints_$$corner.txt 2>&1 \
	    || { tail -n 20 $(REPORTS)/limit_endpoints_$$corner.txt; exit 1; }; \
	done

# WORST ENDPOINTS
# The worst setup endpoints at SS and hold endpoints at FF in each mode, with
# their class and logic depth, for the run records.
endpoints: $(FINAL_DEF)
	mkdir -p $(REPORTS)
	for mode in func shift; do \
	  for corner in ss ff; do \
	    DEF=$(FINAL_DEF) CORNER=$$corner SDC_FILE=constraints/nnd_$$mode.sdc $(MEASURE) scripts/report_endpoints.tcl \
	      > $(REPORTS)/endpoints_$${mode}_$$corner.txt 2>&1 || { tail -n 20 $(REPORTS)/endpoints_$${mode}_$$corner.txt; exit 1; }; \
	  done; \
	done
