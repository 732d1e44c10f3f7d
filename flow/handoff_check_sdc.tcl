set mode $::env(MODE)
set corner $::env(CORNER)
set label "sdc $mode $corner"
set limit 1.0
set faults 0
proc verdict {passed message} {
    upvar #0 faults faults label label
    if {$passed} {
        puts "PASS $label: $message"
    } else {
        puts "FAIL $label: $message"
        incr faults
    }
}

# STAND-ALONE
# The file must time without the sign-off helper: no sourced file, variable,
# expression or reference pin outside the braces of a name. A file that fails
# is not read, since it could load the helper.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all {\\\n} $text " " text
set bare {}
foreach line [split $text \n] {
    if {[string index [string trim $line] 0] ne "#"} {
        regsub -all {\{[^\}]*\}} $line {} line
        lappend bare $line
    }
}
set bare [join $bare \n]
set found {}
foreach pattern {{(?:^|[\s\[;])(source)\s} {(?:^|[\s\[;])(expr)\s} {(\$)\w} {(-reference_pin)} {(/opt/signoff)}} {
    if {[regexp -line $pattern $bare -> word]} {
        lappend found '$word'
    }
}
if {[llength $found]} {
    verdict 0 "[file tail $::env(HANDOFF_SDC)] holds [join $found {, }]"
    exit 1
}

if {[catch {
    foreach lib $::env(LIB_[string toupper $corner]) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(TOP)
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
} message]} {
    verdict 0 "could not be read: $message"
    exit 1
}
set helpers [concat [info procs at_mean_arrival] [info procs mean_clock_arrival] [namespace children :: ::clock_arrival]]
if {[llength $helpers]} {
    verdict 0 "the session holds the sign-off helper: [join $helpers {, }]"
    exit 1
}
verdict 1 "[file tail $::env(HANDOFF_SDC)] read with no sourced file, variable or sign-off helper"

# REFERENCE
# The project's own session on the final database with the committed
# constraints, at the same corner.
set reference [dict create]
set file [open $::env(REFERENCE)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        worst {
            dict set reference [lindex $line 1] [lindex $line 2]
        }
        port {
            dict set reference port [lindex $line 1] [lrange $line 2 3]
        }
    }
}
close $file
foreach key {setup hold port} {
    if {![dict exists $reference $key]} {
        verdict 0 "no $key figures in $::env(REFERENCE)"
        exit 1
    }
}

# SLACK
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [get_property [lindex $ends 0] slack]]
}

set signoff_figures {}
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
    package require json
    set file [open $::env(SIGNOFF_REPORT)]
    set signoff_figures [dict get [json::json2dict [read $file]] figures]
    close $file
}

foreach {check delay index} {setup max 0 hold min 1} {
    set worst [worst_slack $delay]
    set wanted [dict get $reference $check]
    set difference [expr {$worst - $wanted}]
    verdict [expr {abs($difference) <= $limit}] \
        [format "worst %s %.3f ps, reference %.3f ps (%+.3f)" $check $worst $wanted $difference]

    set key ${check}_slack_${mode}_[string toupper $corner]_ns
    if {[llength $signoff_figures] && ![dict exists $signoff_figures $key]} {
        verdict 0 "no $key in $::env(SIGNOFF_REPORT)"
    } elseif {[llength $signoff_figures]} {
        set signoff [expr {1000.0 * [dict get $signoff_figures $key]}]
        set difference [expr {$worst - $signoff}]
        verdict [expr {abs($difference) <= $limit}] \
            [format "worst %s %.3f ps, sign-off %.3f ps (%+.3f)" $check $worst $signoff $difference]
    }

    # PORT PATHS
    set compared 0
    set off {}
    set spread {input {} output {}}
    dict for {name slacks} [dict get $reference port] {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            lappend off "$name is no port of the netlist"
            continue
        }
        set direction [get_property $port direction]
        set slack [worst_slack $delay [expr {$direction eq "input" ? "-from" : "-to"}] $port]
        set wanted [lindex $slacks $index]
        if {$slack eq "none" || $wanted eq "none"} {
            if {$slack ne $wanted} {
                lappend off "$name $slack, reference $wanted"
            }
            continue
        }
        incr compared
        set difference [expr {$slack - $wanted}]
        dict lappend spread $direction $difference
        if {abs($difference) > $limit} {
            lappend off [format "%s %+.3f ps" $name $difference]
        }
    }
    set ranges {}
    dict for {direction differences} $spread {
        if {[llength $differences]} {
            lappend ranges [format "%ss %+.3f to %+.3f ps" $direction \
                [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
        }
    }
    set figure "$check of $compared port paths against the reference: [join $ranges {, }]"
    if {[llength $off]} {
        append figure "; off: [join [lrange $off 0 4] {, }]"
    }
    verdict [expr {$compared > 0 && [llength $off] == 0}] $figure
}

if {$faults} {
    exit 1
}
