# LAYOUT
foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
read_def $::env(DEF)

# EXTRACTION
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
