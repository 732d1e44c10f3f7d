set faults 0
proc verdict {passed message} {
    upvar faults faults
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr faults
    }
}

# NETLIST
foreach id {1111 1122 1212} {
    suppress_message STA $id
}
foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
foreach lib $::env(LIB_SS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set physical {}
set unlinked {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$inst getName]
    }
    if {[$master isBlock]} {
        incr macros
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
set cells [llength [$block getInsts]]
if {[llength $unlinked]} {
    verdict 0 "netlist: [llength $unlinked] of $cells cells have no Liberty view: [lrange $unlinked 0 4]"
} else {
    verdict 1 "netlist: $cells cells and $macros macros, all linked to the kit's Liberty"
}
verdict [expr {[llength $physical] == 0}] "netlist: [llength $physical] tap, filler or decap cells"

set ports [open $::env(HANDOFF_PORTS) w]
set port_names {}
foreach bterm [$block getBTerms] {
    lappend port_names [$bterm getName]
    puts $ports "[$bterm getName] [string tolower [$bterm getIoType]]"
}
close $ports
set port_names [lsort $port_names]

# ABSTRACT
read_lef $::env(HANDOFF_LEF)
set abstract [[ord::get_db] findMaster $::env(TOP)]
if {$abstract eq "NULL"} {
    error "handoff check: $::env(HANDOFF_LEF) has no macro $::env(TOP)"
}

set signal_pins {}
set supply_layers [dict create]
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
            }
        }
    } else {
        lappend signal_pins [$mterm getName]
    }
}
set signal_pins [lsort $signal_pins]
set expected $::env(HANDOFF_SIGNAL_PINS)
verdict [expr {[llength $signal_pins] == $expected}] "abstract: [llength $signal_pins] signal pins, planned $expected"
verdict [expr {$signal_pins eq $port_names}] "abstract: signal pins equal the netlist's ports"
foreach supply {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
    verdict [expr {$layers eq {M8 M9}}] "abstract: $supply pin on [join $layers { and }], planned on M8 and M9"
}

# The abstract's pins and supply straps must be those of the pin map.
source flow/queries.tcl
source scripts/pin_faults.tcl
set pins [dict create]
set straps [dict create]
foreach mterm [$abstract getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set straps [$mterm getName] $shapes
    } else {
        dict set pins [$mterm getName] $shapes
    }
}
set pin_faults [pin_map_faults [read_pin_map $::env(PIN_MAP)] $pins $straps \
    [[[ord::get_db] getTech] getDbUnitsPerMicron] [$abstract getWidth] [$abstract getHeight]]
foreach fault [lrange $pin_faults 0 9] {
    puts "  $fault"
}
verdict [expr {[llength $pin_faults] == 0}] "abstract: pins and supply straps against the pin map, [llength $pin_faults] faults"

set blocked {}
foreach box [$abstract getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
verdict [expr {[llength $blocked] > 0}] "abstract: [format %.3f [expr {[$abstract getWidth] / 1000.0}]] x\
    [format %.3f [expr {[$abstract getHeight] / 1000.0}]] um, obstructions on [join $blocked { }]"

# PARASITICS
foreach spef $::env(HANDOFF_SPEFS) {
    if {[catch {exec grep -c {^\*D_NET} $spef} nets]} {
        set nets 0
    }
    tee -variable messages [list read_spef $spef]
    set unknown [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
    verdict [expr {$nets > 0 && $unknown == 0}] "parasitics: $nets nets in [file tail $spef], $unknown not in the netlist"
}

if {$faults} {
    error "handoff check: $faults views failed"
}
