source flow/corners.tcl
source flow/timing_summary.tcl
source flow/slice_registers.tcl
read_db $::env(IN_DB)

# Repairs keep to the cells that synthesis may use, and add no SLVT cell.
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
set slice_registers [hold_slice_registers]
set block [ord::get_db_block]

# PARASITICS
# The round is timed on wires extracted from the routed design.
set spef [file rootname $::env(OUT_DB)]_input.spef
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source flow/constraints.tcl
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
timing_summary $::env(REPORTS)/9_eco_before.txt

# WORK
# The round runs only on a setup miss at the slow corner, a hold miss at
# either corner, or a slew or capacitance violation. Without one, the routed
# design is written unchanged.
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
if {$misses == 0} {
    puts "eco: no violations, the routed design is kept as it is"
    release_slice_registers $slice_registers
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
    exit
}

# STATE BEFORE THE EDITS
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}

# EDITS
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 3

# Cells that kept their place and size are locked, so that legalization
# moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins changed, or one of whose cells moved or changed size,
# loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental

# DETAILED ROUTE, FILL
detailed_route -output_drc $::env(REPORTS)/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS)/9_eco_antenna.rpt]
if {$antenna_violations} {
    error "eco: $antenna_violations antenna violations"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# RESULTS
release_slice_registers $slice_registers
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
