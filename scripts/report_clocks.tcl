# VERDICTS
set results {}
proc verdict {name faults} {
    upvar #0 results results
    if {[llength $faults]} {
        puts "FAIL $name"
        foreach fault $faults {
            puts "  $fault"
        }
    } else {
        puts "PASS $name"
    }
    lappend results [expr {[llength $faults] == 0}]
}

# TARGETS
set insertion_limit [dict create clk 350.0 axi_clk 420.0]
set skew_limit 80.0
set port_window 40.0
set axi_offset_limit 30.0

# INPUTS
# DEF is the routed design. CASE, if set, is a script that alters the loaded
# design before it is measured, for the bad inputs under tests/cases.
foreach name {DEF LEF_TECH LEF_CELLS LEF_MACROS LIB_SS LIB_FF SDC_FILE PLATFORM} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
if {[catch {
    source flow/corners.tcl
    source flow/clock_arrivals.tcl
    read_def $::env(DEF)

    # Parasitics are extracted from the routed wires. One set of rules serves
    # both corners.
    set spef [file join [file dirname $::env(DEF)] reports clocks.spef]
    file mkdir [file dirname $spef]
    source flow/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CASE)]} {
        source $::env(CASE)
    }
} message]} {
    puts "FAIL check could not run: $message"
    exit 1
}

# ARRIVALS
# Arrivals are midway between early and late, in ps, at register clock pins.
set means {}
foreach corner {slow fast} {
    foreach clock {clk axi_clk} {
        set arrivals [dict values [clock_arrivals $clock $corner]]
        set ports [dict values [clock_arrivals $clock $corner [port_register_pins $clock]]]
        if {![llength $arrivals] || ![llength $ports]} {
            verdict "$clock $corner arrivals" [list "no register or no port register found"]
            continue
        }
        set mean [mean_of $arrivals]
        dict set means $corner $clock $mean
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set port_earliest [tcl::mathfunc::min {*}$ports]
        set port_latest [tcl::mathfunc::max {*}$ports]
        puts [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps; %d port registers, %.1f to %.1f ps" \
            $clock $corner [llength $arrivals] $mean $earliest $latest [llength $ports] $port_earliest $port_latest]

        set faults {}
        if {$latest > [dict get $insertion_limit $clock]} {
            lappend faults [format "latest arrival %.1f ps, limit %.0f" $latest [dict get $insertion_limit $clock]]
        }
        verdict [format "%s %s insertion delay %.1f ps" $clock $corner $latest] $faults

        set faults {}
        if {$latest - $earliest > $skew_limit} {
            lappend faults [format "skew %.1f ps, limit %.0f" [expr {$latest - $earliest}] $skew_limit]
        }
        verdict [format "%s %s skew %.1f ps" $clock $corner [expr {$latest - $earliest}]] $faults

        set faults {}
        if {$port_latest - $port_earliest > $port_window} {
            lappend faults [format "port registers spread %.1f ps, limit %.0f" \
                [expr {$port_latest - $port_earliest}] $port_window]
        }
        verdict [format "%s %s port registers within %.1f ps" $clock $corner \
            [expr {$port_latest - $port_earliest}]] $faults
    }

    # AXI_CLK AGAINST CLK
    if {[dict exists $means $corner clk] && [dict exists $means $corner axi_clk]} {
        set offset [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
        set faults {}
        if {abs($offset) > $axi_offset_limit} {
            lappend faults [format "axi_clk mean %.1f ps from the clk mean, limit %.0f" $offset $axi_offset_limit]
        }
        verdict [format "axi_clk %s mean %+.1f ps from clk" $corner $offset] $faults
    }

    # HOLD ON THE CROSSING
    foreach {from to} {clk axi_clk axi_clk clk} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
            -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            verdict "$from to $to hold at $corner" [list "no timed path"]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set faults {}
        if {$slack < 0} {
            lappend faults [format "worst hold slack %.1f ps at %s" $slack \
                [get_full_name [get_property [lindex $paths 0] endpoint]]]
        }
        verdict [format "%s to %s hold at %s, worst slack %.1f ps" $from $to $corner $slack] $faults
    }
}

if {0 in $results} {
    exit 1
}
