read_db $::env(IN_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ECO SHAPES
# The macros, the new cells and every wire shape of the nets that the ECO
# routed, in microns, for the map of sampled DRC windows and the picture.
set file [open $::env(OUT_BOXES) w]
puts $file "kind\tname\tx0\ty0\tx1\ty1"
proc box_line {kind name box} {
    upvar micron micron
    format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $file [box_line macro [$inst getName] [$inst getBBox]]
    }
}
set cells 0
foreach list_file $::env(CELL_LISTS) {
    set names [open $list_file]
    foreach name [split [string trim [read $names]] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco boxes: no cell $name"
        }
        puts $file [box_line cell $name [$inst getBBox]]
        incr cells
    }
    close $names
}
set shape [odb::dbShape]
set nets 0
foreach list_file $::env(NET_LISTS) {
    set names [open $list_file]
    foreach name [split [string trim [read $names]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            puts $file [box_line wire $name $shape]
        }
        incr nets
    }
    close $names
}
close $file
puts "eco boxes: $cells cells, $nets routed nets"
