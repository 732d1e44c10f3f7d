# TARGETS
set utilization_target 54.0
set utilization_tolerance 1.0

# INPUTS
# START_DEF is the design right after the scan swap, which sets the starting
# utilization, and DEF the final one.
foreach name {DEF START_DEF LEF_TECH LEF_CELLS LEF_MACROS} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [list $::env(DEF) $::env(START_DEF)] {
    if {![file readable $path]} {
        puts "FAIL inputs: cannot read $path"
        exit 1
    }
}

# Cells and macros over the core, in percent. Taps, fillers and the scan tie
# are left out, as the floorplan counts them. Spare cells count as cells and
# are also summed on their own.
proc utilization {path} {
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $path
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cells 0.0
    set macros 0.0
    set spare_area 0.0
    set spare_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]] || [$inst getName] eq "scan_tie"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $spare_area $spare_count]
}

if {[catch {
    foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
        read_lef $lef
    }
    lassign [utilization $::env(START_DEF)] start start_cells macros core_area start_spare_area start_spares
    lassign [utilization $::env(DEF)] final final_cells final_macros final_core spare_area spares
} message]} {
    puts "FAIL check could not run: $message"
    exit 1
}

puts [format "core %.0f um2, macros %.0f um2" $core_area $macros]
puts [format "starting: cells %.0f um2, utilization %.2f%%" $start_cells $start]
puts [format "final: cells %.0f um2, utilization %.2f%%, %+.2f points from the start" \
    $final_cells $final [expr {$final - $start}]]
puts [format "spare cells: %d at the start, %d final, %.1f um2 (%.2f points of the final utilization)" \
    $start_spares $spares $spare_area [expr {100.0 * $spare_area / $final_core}]]
if {abs($start - $utilization_target) > $utilization_tolerance} {
    puts [format "FAIL starting utilization %.2f%%, target %.0f%% within %.0f point" \
        $start $utilization_target $utilization_tolerance]
    exit 1
}
puts [format "PASS starting utilization %.2f%%, final %.2f%%" $start $final]
