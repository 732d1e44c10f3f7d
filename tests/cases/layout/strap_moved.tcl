# The westmost VDD strap on M9 one M9 track east
set bterm [$block findBTerm VDD]
set shapes {}
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set west ""
foreach shape $shapes {
    lassign $shape layer x0
    if {[$layer getName] eq "M9" && ($west eq "" || $x0 < [lindex $west 1])} {
        set west $shape
    }
}
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$shape eq $west} {
        incr x0 80
        incr x1 80
    }
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}
$bpin setPlacementStatus FIRM
