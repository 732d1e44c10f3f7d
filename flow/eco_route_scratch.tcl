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
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/$::env(STAGE)_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(ROUTED_DEF)
