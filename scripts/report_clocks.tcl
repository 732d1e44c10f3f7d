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

# Each SRAM's clock pin comes 0 to 22 ps before the mean of the registers that
# write into it, at SS, and its transition stays inside the macro view's
# clock-slew tables (9 to 227 ps), which sign-off's clock slew limit does not
# cover.
set sram_early_window {0.0 22.0}
set sram_slew_limit 227.0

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

# SRAM CLOCKS
# Each SRAM's clock pin is driven by its own clock gate. At SS: the pin's
# arrival against its writers, its transition, and the gate's enable check
# at the gate's clock pin. At FF: the SRAM inputs' hold and the enable's
# hold.
proc worst_path {to delay corner} {
    set paths [find_timing_paths -to $to -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [lindex $paths 0]
}

set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {![llength $srams]} {
    verdict "SRAM clocks" [list "no SRAM found"]
}
foreach sram $srams {
    set name [get_full_name $sram]
    set pin [get_pins $name/clk]
    set faults {}
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
        verdict "$name clock" [list "the clock pin is not driven by a clock gate"]
        continue
    }
    set gate_name [get_full_name $gate]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set writers {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {![get_property $start is_port] && ![catch {clock_arrival $start clk slow} arrival]} {
            lappend writers $arrival
        }
    }
    if {![llength $writers]} {
        verdict "$name clock" [list "no register writes into it"]
        continue
    }
    set arrival [clock_arrival $pin clk slow]
    set early [expr {[mean_of $writers] - $arrival}]
    set slew [expr {[get_property $pin slew_max] + 0.0}]
    lassign $sram_early_window early_min early_max
    if {$early < $early_min || $early > $early_max} {
        lappend faults [format "clock %.1f ps before its writers' mean, window %.0f to %.0f ps" $early $early_min $early_max]
    }
    if {$slew > $sram_slew_limit} {
        lappend faults [format "clock transition %.1f ps, limit %.0f" $slew $sram_slew_limit]
    }
    verdict [format "%s clock at slow: %.1f ps, %.1f ps before its %d writers' mean, transition %.1f ps (gate %s)" \
        $name $arrival $early [llength $writers] $slew [get_property $gate ref_name]] $faults

    foreach {what to delay corner} [list \
        "enable setup" [get_pins $gate_name/ENA] max slow \
        "enable hold" [get_pins $gate_name/ENA] min fast \
        "input hold" $inputs min fast] {
        set path [worst_path $to $delay $corner]
        if {$path eq ""} {
            verdict "$name $what at $corner" [list "no timed path"]
            continue
        }
        set slack [get_property $path slack]
        set faults {}
        if {$slack < 0} {
            lappend faults [format "slack %.1f ps at %s" $slack [get_full_name [get_property $path endpoint]]]
        }
        verdict [format "%s %s at %s, worst slack %.1f ps" $name $what $corner $slack] $faults
    }
}

if {0 in $results} {
    exit 1
}
