# ext_data[3] one slot north, onto the place of ext_data[4]
set bterm [$block findBTerm {ext_data[3]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 240}] $x1 [expr {$y1 + 240}]
$bpin setPlacementStatus FIRM
