# SETTINGS
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}$::env(LIB_SS)
read_lef -tech $::env(LEF_TECH)
read_lef -library {*}$::env(LEF_CELLS) {*}$::env(LEF_MACROS)
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
set include_options {}
foreach folder $::env(RTL_INCLUDES) { lappend include_options -include $folder }
read_rtl -top $::env(TOP) -parameter HIDDEN=$::env(HIDDEN) {*}$include_options {*}$::env(RTL_FILES)
set_reset_inputs {rst_n axi_rst_n}

# Registers keep their source names and polarity, because the sign-off RTL check
# pairs them by name and cannot follow merged or inverted registers.
set_register_policy keep
set_keep_registers
set design_rules {-same_polarity -no_loops}

# The ECO hooks' keep attributes are dropped only to measure what they cost.
if {[info exists ::env(IGNORE_KEEPS)] && $::env(IGNORE_KEEPS)} {
  lappend design_rules -ignore_keeps
}
set_design_rules {*}$design_rules

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Synthesis builds to the late derate 5% over the one that layout times with,
# because it keeps no margin of its own for what placement and repair lose.
# The reports below go back to the constraints' own derate.
set_timing_derate -late 1.10

# Clock gates that the RTL instantiates stay, even where an enable is constant.
set clock_gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# BUILD
file delete -force $build/synth_stages
synthesize -stages $build/synth_stages

set_timing_derate -late 1.05

# CHECKS
set latches [all_registers -level_sensitive]
if {[llength $latches]} {
  error "synthesis made [llength $latches] latches: [lrange [lmap cell $latches {get_full_name $cell}] 0 9]"
}

# RESULTS
write_netlist $build/1_synth.v
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_memories > $reports/synth_memories.txt
write_register_record $reports/synth_registers.tsv

# threshold voltage mix
array set flavour_count {L 0 R 0 SL 0}
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    incr flavour_count($flavour)
    incr total
  }
}
set vt_report [open $reports/synth_vt.txt w]
puts $vt_report [format "%-8s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
  puts $vt_report [format "%-8s %8d %6.1f%%" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / max($total, 1)}]]
}
puts $vt_report [format "%-8s %8d" total $total]
close $vt_report

# Layout repair adds no SLVT cell, so the leakage budget of 25% SLVT is held here.
set slvt_share [expr {100.0 * $flavour_count(SL) / max($total, 1)}]
if {$slvt_share > 25.0} {
  error [format "SLVT cells are %.1f%% of the netlist, over the 25%% budget" $slvt_share]
}
