source flow/libraries.tcl
read_def $::env(UNROUTED_DEF)
set block [ord::get_db_block]

# HELD NETS
# The router moves neighbouring wires and clock trunks even when they are
# fixed, so in this session every routed net outside the patch becomes a
# special net whose shapes are the old wires. The router then only sees them
# as obstructions.
set file [open $::env(ROUTE_NETS)]
set patch {}
foreach name [split [string trim [read $file]] \n] {
    dict set patch $name 1
}
close $file
# BRANCHES
# A net that only gained pins keeps its wires, held like the others. Its new
# pins and the old pin nearest them move to a branch net of their own, which
# is routed here and joins the net's wires again in the splice.
set branches {}
if {[info exists ::env(BRANCH_NETS)] && $::env(BRANCH_NETS) ne ""} {
    set file [open $::env(BRANCH_NETS)]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] name pins
        dict set branches $name $pins
    }
    close $file
}
proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set no_access {}
if {[info exists ::env(NO_ACCESS)] && [file exists $::env(NO_ACCESS)]} {
    set file [open $::env(NO_ACCESS)]
    set no_access [split [string trim [read $file]] \n]
    close $file
}
set anchors [open $::env(ANCHORS) w]
dict for {name pins} $branches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco scratch: no net $name"
    }
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $pins} {
            lappend new_pins $iterm
        } else {
            lappend old_pins $iterm
        }
    }
    if {![llength $new_pins] || ![llength $old_pins]} {
        error "eco scratch: $name has [llength $new_pins] new and [llength $old_pins] old pins"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $new_pins {
        lassign [center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $new_pins]}]
    set y [expr {$sum_y / [llength $new_pins]}]
    # The anchor is the nearest old load pin: a driver's pin lies under
    # its net's held wires more often, and the router then finds no access
    # to it (DRT-0073 on the AND3x1 that drives cause_write at 909 ps).
    # Pins that the router found no access to in an earlier try are barred.
    set old_pins [lmap iterm $old_pins {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $no_access ? [continue] : $iterm}
    }]
    set loads [lmap iterm $old_pins {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
        set old_pins $loads
    }
    if {![llength $old_pins]} {
        error "eco scratch: $name has no old pin left to anchor its branch"
    }
    set anchor ""
    set best inf
    foreach iterm $old_pins {
        lassign [center $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set anchor $iterm
        }
    }
    set branch [odb::dbNet_create $block ${name}__branch]
    foreach iterm [concat $new_pins [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    puts $anchors "$name\t[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}
close $anchors

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $patch [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco scratch: [$net getName] has a via without a technology via"
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco scratch: $held nets held as special wires"

# ROUTE
set bottom [expr {[info exists ::env(ROUTE_BOTTOM)] ? $::env(ROUTE_BOTTOM) : "M2"}]
set top [expr {[info exists ::env(ROUTE_TOP)] ? $::env(ROUTE_TOP) : "M7"}]
set_routing_layers -signal $bottom-$top -clock M4-$top
global_route -verbose -allow_congestion
detailed_route -output_drc $::env(REPORTS)/$::env(STAGE)_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
write_def $::env(ROUTED_DEF)
