# INPUTS
# DEF is the routed design, CORNER ss or ff, SDC_FILE one mode's constraints.
# One corner is loaded, as in sign-off, so that the fast corner's paths get
# fast delays throughout.
foreach name {DEF CORNER SDC_FILE LEF_TECH LEF_CELLS LEF_MACROS LIB_SS LIB_FF PLATFORM} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

# MARGIN, optional, gives each capturing clock a margin in ps, such as
# "clk 109 axi_clk 218". Every endpoint under its clock's margin is then
# listed, with the slack that it keeps once the margin is taken off.
set margins [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : {}}]
set delay [dict get {ss max ff min} $corner]

if {[catch {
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

    set spef [file join [file dirname $::env(DEF)] reports endpoints_$corner.spef]
    file mkdir [file dirname $spef]
    source flow/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # The constraints set the output loads after the parasitics were read.
    read_spef $spef
} message]} {
    puts "FAIL report could not run: $message"
    exit 1
}

# CLASSES
# A path is named by what bounds it: an SRAM at either end, a port, the
# other clock, a scan input, or else the unit that holds its end.
proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {start end start_clock end_clock} {
    if {[is_macro $start]} {
        return "SRAM read"
    }
    if {[is_macro $end]} {
        return "SRAM write"
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return "port"
    }
    if {$start_clock ne $end_clock} {
        return "clock crossing"
    }
    if {[get_name $end] eq "SI"} {
        return "scan"
    }
    set name [get_full_name $end]
    foreach {pattern unit} {*u_layer1* "layer one" *u_layer2* "layer two" *u_window* "window"} {
        if {[string match $pattern $name]} {
            return "register to register, $unit"
        }
    }
    return "register to register, other"
}

# Logic depth counts the cells between the launching and the capturing pin,
# buffers and inverters included.
proc logic_depth {path} {
    set cells {}
    foreach pin [lrange [$path pins] 1 end-1] {
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    llength [lsort -unique $cells]
}

# WORST ENDPOINTS
# The search keeps the worst endpoints of each path group, so the groups are
# merged and ranked again. Each endpoint counts once.
set paths [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "FAIL no timed path at $corner"
    exit 1
}
set ranked [lsort -real -index 0 [lmap path_end $paths {list [get_property $path_end slack] $path_end}]]

set format "%-4s %8s %5s %-8s %-8s %-32s %-50s %s"
puts [format $format rank slack depth from to class startpoint endpoint]
set rank 0
set worst_of_class {}
set under_margin {}
foreach entry $ranked {
    set path_end [lindex $entry 1]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    incr rank
    set slack [lindex $entry 0]
    if {[dict exists $margins $end_clock] && $slack < [dict get $margins $end_clock]} {
        lappend under_margin [list $end_clock $class $slack [expr {$slack - [dict get $margins $end_clock]}] \
            [logic_depth [$path_end path]] $start_clock [get_full_name $start] [get_full_name $end]]
    }
    if {$rank > $count && [dict exists $worst_of_class $class]} {
        continue
    }
    set line [format "%-4d %8.1f %5d %-8s %-8s %-32s %-50s %s" $rank [lindex $entry 0] \
        [logic_depth [$path_end path]] $start_clock $end_clock $class [get_full_name $start] [get_full_name $end]]
    if {$rank <= $count} {
        puts $line
    }
    if {![dict exists $worst_of_class $class]} {
        dict set worst_of_class $class $line
    }
}

# WORST OF EACH CLASS
puts ""
puts "worst endpoint of each class, of [llength $ranked] timed endpoints"
puts [format $format rank slack depth from to class startpoint endpoint]
dict for {class line} $worst_of_class {
    puts $line
}

# UNDER EACH CLOCK'S MARGIN
if {[dict size $margins]} {
    set under_format "%-8s %-32s %8s %9s %5s %-8s %-50s %s"
    foreach clock [dict keys $margins] {
        set listed [lsort -real -index 2 [lsearch -all -inline -index 0 $under_margin $clock]]
        puts ""
        puts "$clock: [llength $listed] endpoints under +[dict get $margins $clock] ps"
        set classes {}
        foreach item $listed {
            dict incr classes [lindex $item 1]
        }
        dict for {class number} $classes {
            puts [format "  %-32s %5d" $class $number]
        }
        puts [format $under_format to class slack remaining depth from startpoint endpoint]
        foreach class [dict keys $classes] {
            foreach item [lsearch -all -inline -index 1 $listed $class] {
                lassign $item end_clock item_class slack remaining depth start_clock start end
                puts [format "%-8s %-32s %8.1f %9.1f %5d %-8s %-50s %s" $end_clock $item_class $slack $remaining \
                    $depth $start_clock $start $end]
            }
        }
    }
}

# CHOSEN ENDPOINTS
# ENDPOINTS, optional, lists pin patterns whose worst path is reported, each
# pin once, however it ranks.
if {[info exists ::env(ENDPOINTS)]} {
    set chosen_format "%8s %5s %-8s %-32s %-50s %s"
    puts ""
    puts "chosen endpoints"
    puts [format $chosen_format slack depth from class startpoint endpoint]
    foreach pattern $::env(ENDPOINTS) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            puts "FAIL no pin matches $pattern"
            exit 1
        }
        foreach pin $pins {
            set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
            if {$path_end eq ""} {
                puts "FAIL no timed path to [get_full_name $pin]"
                exit 1
            }
            set start [get_property $path_end startpoint]
            set start_clock [get_name [get_property $path_end startpoint_clock]]
            set end_clock [get_name [get_property $path_end endpoint_clock]]
            puts [format "%8.1f %5d %-8s %-32s %-50s %s" [get_property $path_end slack] [logic_depth [$path_end path]] \
                $start_clock [path_class $start $pin $start_clock $end_clock] [get_full_name $start] [get_full_name $pin]]
        }
    }
}
