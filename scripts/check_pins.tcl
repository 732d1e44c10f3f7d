# INPUTS
# DEF is the placed or routed design, PIN_MAP the block's pin map. CASE, if
# set, alters the design for the bad inputs under tests/cases.
foreach name {DEF PIN_MAP LEF_TECH LEF_CELLS LEF_MACROS} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [list $::env(DEF) $::env(PIN_MAP)] {
    if {![file readable $path]} {
        puts "FAIL inputs: cannot read $path"
        exit 1
    }
}
source flow/queries.tcl
source scripts/pin_faults.tcl

if {[catch {
    foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
        read_lef $lef
    }
    read_def $::env(DEF)
    set rows [read_pin_map $::env(PIN_MAP)]
} message]} {
    puts "FAIL inputs: $message"
    exit 1
}

set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# SHAPES
set pins [dict create]
set straps [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set straps [$bterm getName] $shapes
    } else {
        dict set pins [$bterm getName] $shapes
    }
}

# VERDICT
set die [$block getDieArea]
set faults [pin_map_faults $rows $pins $straps [$block getDbUnitsPerMicron] [$die xMax] [$die yMax]]
set signal 0
set supply 0
foreach row $rows {
    if {[dict get $row kind] eq "pin"} { incr signal } else { incr supply }
}
if {[llength $faults]} {
    puts "FAIL pin map: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    exit 1
}
puts "PASS pin map: $signal signal pins and $supply supply strap sets at their places in [file tail $::env(DEF)]"
