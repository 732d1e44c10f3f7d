source flow/corners.tcl
source flow/timing_summary.tcl
read_db $::env(IN_DB)

# CHECKS
check_placement
set antenna_violations [check_antennas]
if {$antenna_violations} {
    error "final: $antenna_violations antenna violations"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v

# PARASITICS
# One set of extraction rules serves both corners.
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# TIMING
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
timing_summary $::env(REPORTS)/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS)/final_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS)/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt
report_design_area >> $::env(REPORTS)/final_timing.txt
