set corner $::env(CORNER)

# LIBRARIES
foreach id {1111 1122 1212} {
    suppress_message STA $id
}
foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty $lib
}
read_db $::env(IN_DB)

# PARASITICS
# The kit has one set of extraction rules, so every corner's file carries the
# same values. Each session extracts its own, so that its view is timed on
# exactly the file that is handed off.
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and
# such loads are timed wrongly until the file is read again.
read_spef $::env(OUT_SPEF)

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_LIB)
