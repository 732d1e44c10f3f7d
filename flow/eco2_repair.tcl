source flow/corners.tcl
source flow/timing_summary.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# PARASITICS
# The whole design is timed on wires extracted from the routed patch.
set spef [file rootname $::env(OUT_DB)]_input.spef
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source flow/constraints.tcl
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
timing_summary $reports/13_repair_before.txt
set used {}
foreach list {eco2_used.txt eco2_buffer_used.txt} {
    set file [open $reports/$list]
    lappend used {*}[split [string trim [read $file]] \n]
    close $file
}
set used [lmap name $used {expr {$name eq "" ? [continue] : $name}}]
set spare_pins [get_pins -of_objects [get_cells $used]]
report_checks -path_delay max -scenes slow -through $spare_pins -group_path_count 6 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/13_repair_patch_paths.txt
report_checks -path_delay min -scenes fast -through $spare_pins -group_path_count 6 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $reports/13_repair_patch_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $reports/13_repair_patch_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/13_repair_electrical.txt

# MISSES
# A miss that the spare buffers did not mend is written to the report and
# left for sign-off to judge, so that the layout and its figures are kept.
set misses {}
foreach {corner delay check} {slow max setup slow min hold fast min hold} {
    set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
        lappend misses [format "%s %s %.1f ps" $corner $check [get_property [lindex $worst 0] slack]]
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {VIOLATED} $limits]} {
    lappend misses "slew or capacitance limits"
}
set file [open $reports/13_repair_misses.txt w]
puts $file [expr {[llength $misses] ? [join $misses \n] : "none"}]
close $file
if {[llength $misses]} {
    puts "eco repair: left after the patch's route: [join $misses {, }]"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
