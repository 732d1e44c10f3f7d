# PIN MAP COMPARISON
# pins maps each signal port to its shapes and straps each supply net to its
# shapes, every shape as {layer xMin yMin xMax yMax} in database units. The
# straps' long sides must reach across the core, which lies 2.16 um inside
# the die on every side.
proc pin_map_faults {rows pins straps dbu die_width die_height} {
    set faults {}
    set mapped {}
    set um [expr {double($dbu)}]
    foreach row $rows {
        if {[dict get $row kind] ne "pin"} continue
        set name [dict get $row name]
        dict set mapped $name 1
        if {![dict exists $pins $name]} {
            lappend faults "pin $name of the map is not in the layout"
            continue
        }
        set shapes [dict get $pins $name]
        if {[llength $shapes] != 1} {
            lappend faults "pin $name has [llength $shapes] shapes, the map one"
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        set where [format "%s at %.3f %.3f, %.3f x %.3f um" $layer \
            [expr {($x0 + $x1) / 2.0 / $um}] [expr {($y0 + $y1) / 2.0 / $um}] \
            [expr {($x1 - $x0) / $um}] [expr {($y1 - $y0) / $um}]]
        set planned [format "%s at %.3f %.3f, %.3f x %.3f um" [dict get $row layer] \
            [dict get $row x] [dict get $row y] [dict get $row width] [dict get $row height]]
        if {$layer ne [dict get $row layer]
            || $x0 + $x1 != round(2 * [dict get $row x] * $dbu)
            || $y0 + $y1 != round(2 * [dict get $row y] * $dbu)
            || $x1 - $x0 != round([dict get $row width] * $dbu)
            || $y1 - $y0 != round([dict get $row height] * $dbu)} {
            lappend faults "pin $name is $where, the map $planned"
            continue
        }
        set edge [dict get $row edge]
        set on_edge 0
        switch $edge {
            south { set on_edge [expr {$y0 == 0}] }
            north { set on_edge [expr {$y1 == $die_height}] }
            east  { set on_edge [expr {$x1 == $die_width}] }
            west  { set on_edge [expr {$x0 == 0}] }
        }
        if {!$on_edge} {
            lappend faults "pin $name is not on the $edge edge of the die"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $mapped $name]} {
            lappend faults "pin $name has no place in the map"
        }
    }

    set margin [expr {round(2.16 * $dbu)}]
    foreach row $rows {
        if {[dict get $row kind] ne "strap"} continue
        set net [dict get $row net]
        set layer [dict get $row layer]
        set horizontal [expr {[dict get $row direction] eq "horizontal"}]
        set centres {}
        set shapes [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}]
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer} continue
            set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
            set along [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
            set reach [expr {$horizontal ? $die_width : $die_height}]
            set centre [expr {$horizontal ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
            if {$across != round([dict get $row width] * $dbu)} {
                lappend faults [format "%s strap on %s at %.3f um is %.3f um wide, the map %s" \
                    $net $layer [expr {$centre / $um}] [expr {$across / $um}] [dict get $row width]]
            }
            if {$along < $reach - 2 * $margin} {
                lappend faults [format "%s strap on %s at %.3f um is %.3f um long and misses part of the core" \
                    $net $layer [expr {$centre / $um}] [expr {$along / $um}]]
            }
            lappend centres $centre
        }
        set centres [lsort -real $centres]
        if {[llength $centres] != [dict get $row count]} {
            lappend faults "$net has [llength $centres] straps on $layer, the map [dict get $row count]"
            continue
        }
        set index 0
        foreach centre $centres {
            set planned [expr {([dict get $row offset] + $index * [dict get $row pitch]) * $dbu}]
            if {abs($centre - $planned) > 1} {
                lappend faults [format "%s strap %d on %s is at %.3f um, the map %.3f um" \
                    $net $index $layer [expr {$centre / $um}] [expr {$planned / $um}]]
            }
            incr index
        }
    }
    return $faults
}
