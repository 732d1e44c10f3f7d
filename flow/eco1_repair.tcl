source flow/corners.tcl
source flow/timing_summary.tcl
read_db $::env(IN_DB)

# Repairs keep to the cells that synthesis may use, and add no SLVT cell.
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# PARASITICS
# The whole design is timed on wires extracted from the patched layout.
set spef [file rootname $::env(OUT_DB)]_input.spef
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source flow/constraints.tcl
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
timing_summary $reports/12_repair_before.txt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco1_cell_*]] \
    -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/12_repair_patch_paths.txt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells eco1_cell_*]] \
    -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/12_repair_patch_paths.txt

# MISSES
set misses 0
foreach {corner delay} {slow max slow min fast min} {
    set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
        incr misses
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {VIOLATED} $limits]} {
    incr misses
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# REPAIR
# Start cells stay LOCKED in place, so only added buffers are legalized.
# Setup keeps a 10 ps margin, because the repair's own wires are estimated
# until they are routed (one round without it left -2.9 ps at 800 ps).
if {$misses} {
    puts "eco repair: timing or limits missed, repairing"
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 3
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
        }
    }
} else {
    puts "eco repair: no violations, nothing to repair"
}

# CHANGES
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed [$net getName]] < 0} {
            lappend changed [$net getName]
        }
    }
}
foreach {file_name names} [list eco1_repair_added.txt $added eco1_repair_resized.txt $resized eco1_repair_nets.txt $changed] {
    set file [open $reports/$file_name w]
    if {[llength $names]} {
        puts $file [join [lsort $names] \n]
    }
    close $file
}
puts "eco repair: [llength $added] cells added, [llength $resized] resized, [llength $changed] nets to route"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
