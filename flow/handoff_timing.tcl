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
read_def $::env(DEF)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The committed constraints are read as in the flow, with the tree built, so
# their port budgets count from this corner's register clock arrivals.
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# REFERENCE PINS
# The constraints as the timer holds them name the register clock pin that
# each clock's port delays count from.
set taken [file rootname $::env(OUT_TIMING)].sdc
write_sdc -no_timestamp $taken
set file [open $taken]
set references [dict create]
foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file

# RESULTS
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

set out [open $::env(OUT_TIMING) w]
puts $out "worst setup [worst_slack max]"
puts $out "worst hold [worst_slack min]"

dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "handoff timing: the port delays of $clock count from [dict size $pins] pins"
    }
    set pin [get_pins [dict keys $pins]]
    puts $out [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $out "port [get_full_name $port] [worst_slack max $side $port] [worst_slack min $side $port]"
}
close $out
