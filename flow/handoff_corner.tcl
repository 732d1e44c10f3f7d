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
# The view is timed on the parasitics that are handed off.
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and
# such loads are timed wrongly until the file is read again.
read_spef $::env(SPEF_FILE)

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_LIB)
