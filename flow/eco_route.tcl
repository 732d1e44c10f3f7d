source flow/libraries.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# UNROUTED DEF
# The nets of the patch lose their wires. Every other net keeps its wires
# and is held in the scratch session that routes the patch.
set file [open $::env(ROUTE_NETS)]
set names [split [string trim [read $file]] \n]
close $file

# Wires of held nets over a new cell can shut in its pins or short to them,
# as the base was routed over fill there. Nets with M1, V1 or M2 shapes over
# a new cell are routed again with the patch, clock leaves included. Spares
# were placed before the base was routed, so a patch on spares names none.
set new_cells {}
if {$::env(NEW_CELLS) ne ""} {
    set file [open $::env(NEW_CELLS)]
    set new_cells [split [string trim [read $file]] \n]
    close $file
}
set boxes {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco route: no cell $name"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set listed {}
foreach name $names {
    dict set listed $name 1
}
set shape [odb::dbShape]
set covering 0
foreach net [expr {[llength $boxes] ? [$block getNets] : {}}] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $listed [$net getName]]} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 V1 M2}} continue
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        lappend names [$net getName]
        dict set listed [$net getName] 1
        incr covering
    }
}
puts "eco route: $covering held nets cover new cells and are routed again"
set file [open $::env(ROUTED_NETS) w]
puts $file [join $names \n]
close $file

set unrouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco route: [llength $names] nets to route, $unrouted had wires"
write_def $::env(UNROUTED_DEF)
