source flow/libraries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# GROUP MIX
# Every group holds the same cells, RVT at x1 where the kit has x1, else x2.
# Inputs of NOR2, OR2 and OAI21 go to the tie-high net, the rest and the flop
# D pins to the tie-low net.
set vt R
set mix {
    flop  2 SDFHx1  low
    inv   2 INVx1   low
    buf   1 BUFx2   low
    nand2 2 NAND2x1 low
    nor2  2 NOR2x1  high
    and2  1 AND2x2  low
    or2   1 OR2x2   high
    ao22  1 AO22x1  low
    oai21 1 OAI21x1 high
    xor2  1 XOR2x1  low
    tielo 1 TIELOx1 low
    tiehi 1 TIEHIx1 high
}

# GRID
# The core is cut into 8 by 5 tiles of about 25 um, and each tile into 2 by 2
# of about 12.5 um. A group stands at the centre of each tile, or at the
# centres of its quarters that fall in a fine region.
set coarse_columns 8
set coarse_rows 5
set coarse_x [expr {double([$core dx]) / $coarse_columns}]
set coarse_y [expr {double([$core dy]) / $coarse_rows}]
set fine_x [expr {$coarse_x / 2}]
set fine_y [expr {$coarse_y / 2}]

# FINE REGIONS
# The middle half of the registers of each unit where functional fixes land,
# from the 25th to the 75th percentile of their places in each axis, widened
# by half a fine tile so that even a small unit gets one fine group.
set fine_units {u_sequencer.* u_regs.* u_axi* u_datapath.u_layer2.llr_*}
set fine_boxes {}
set middle_boxes {}
foreach pattern $fine_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        error "spares: no instance matches $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int(0.25 * ([llength $xs] - 1))}]
    set high [expr {int(ceil(0.75 * ([llength $xs] - 1)))}]
    set box [list \
        [expr {[lindex $xs $low] - $fine_x / 2}] [expr {[lindex $ys $low] - $fine_y / 2}] \
        [expr {[lindex $xs $high] + $fine_x / 2}] [expr {[lindex $ys $high] + $fine_y / 2}]]
    lappend fine_boxes [list $pattern {*}$box]
    lappend middle_boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    puts [format "spares: fine region %s, %d instances, %.1f %.1f to %.1f %.1f um" $pattern [llength $xs] \
        {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# KEEP-OUTS
# Every placement blockage of the floorplan: the macro halos, the pin escape
# in front of the weight store and the clock entry corner.
set keep_outs {}
set soft_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keep_outs [list blockage {*}$rect]
    if {[$blockage isSoft]} {
        lappend soft_blockages $rect
    }
}

# Macro pin sides. The side is the macro edge that most signal pins touch.
# The escape depth is that of the floorplan's soft blockage in front of a
# macro's pin side, and every macro keeps the same depth clear.
set pin_sides {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set touches [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict incr touches west }
        if {[$pin xMax] == [$box xMax]} { dict incr touches east }
        if {[$pin yMin] == [$box yMin]} { dict incr touches south }
        if {[$pin yMax] == [$box yMax]} { dict incr touches north }
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $touches] 0]
    dict set pin_sides [$inst getName] [list $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set escape 0
dict for {name entry} $pin_sides {
    lassign $entry side x0 y0 x1 y1
    foreach rect $soft_blockages {
        lassign $rect bx0 by0 bx1 by1
        if {$side eq "west" && $bx1 == $x0} { set escape [expr {$bx1 - $bx0}] }
        if {$side eq "east" && $bx0 == $x1} { set escape [expr {$bx1 - $bx0}] }
        if {$side eq "south" && $by1 == $y0} { set escape [expr {$by1 - $by0}] }
        if {$side eq "north" && $by0 == $y1} { set escape [expr {$by1 - $by0}] }
    }
}
if {$escape == 0} {
    error "spares: no soft blockage stands in front of a macro's pin side"
}
dict for {name entry} $pin_sides {
    lassign $entry side x0 y0 x1 y1
    switch $side {
        west  { set rect [list [expr {$x0 - $escape}] $y0 $x0 $y1] }
        east  { set rect [list $x1 $y0 [expr {$x1 + $escape}] $y1] }
        south { set rect [list $x0 [expr {$y0 - $escape}] $x1 $y0] }
        north { set rect [list $x0 $y1 $x1 [expr {$y1 + $escape}]] }
    }
    lappend keep_outs [list "pin side of $name" {*}$rect]
}

# Port edges. Each signal pin keeps a strip of one strap pitch (4.32 um)
# clear in front of it, as wide as it is deep, for its port buffer and first
# wires. Strips that touch along an edge are merged.
set port_depth [expr {round(4.32 * $dbu)}]
set die [$block getDieArea]
set strips {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMin] <= [$die yMin]} {
        dict lappend strips south [list [expr {$x - $port_depth / 2}] [expr {$x + $port_depth / 2}]]
    } elseif {[$pin yMax] >= [$die yMax]} {
        dict lappend strips north [list [expr {$x - $port_depth / 2}] [expr {$x + $port_depth / 2}]]
    } elseif {[$pin xMin] <= [$die xMin]} {
        dict lappend strips west [list [expr {$y - $port_depth / 2}] [expr {$y + $port_depth / 2}]]
    } else {
        dict lappend strips east [list [expr {$y - $port_depth / 2}] [expr {$y + $port_depth / 2}]]
    }
}
dict for {side spans} $strips {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    foreach span $merged {
        lassign $span from to
        switch $side {
            south { set rect [list $from [$core yMin] $to [expr {[$core yMin] + $port_depth}]] }
            north { set rect [list $from [expr {[$core yMax] - $port_depth}] $to [$core yMax]] }
            west  { set rect [list [$core xMin] $from [expr {[$core xMin] + $port_depth}] $to] }
            east  { set rect [list [expr {[$core xMax] - $port_depth}] $from [$core xMax] $to] }
        }
        lappend keep_outs [list "$side ports" {*}$rect]
    }
}

# Bit-slice columns. The slot registers are still FIRM here. Slots less than
# a flop's width apart in x form one column, whose box is widened by one site
# on each side for the nudges of later steps.
set slots {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $slots] == 0} {
    error "spares: no slot register is FIRM"
}
set columns {}
foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot x0 y0 x1 y1
    if {[llength $columns] && $x0 - [lindex $columns end 0] < $x1 - $x0} {
        lassign [lindex $columns end] cx0 cy0 cx1 cy1
        lset columns end [list $cx0 [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    } else {
        lappend columns $slot
    }
}
foreach column $columns {
    lassign $column x0 y0 x1 y1
    lappend keep_outs [list "slice column" [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1]
}
puts "spares: [llength $keep_outs] keep-outs, pin escape [expr {double($escape) / $dbu}] um,\
    [llength $columns] slice columns"

proc in_keep_out {x0 y0 x1 y1} {
    foreach keep_out $::keep_outs {
        lassign $keep_out what kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return 1
        }
    }
    return 0
}

# ROWS AND FIXED CELLS
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Returns {x y orient} of the free legal site nearest to x y for a cell of
# the given width, searching up to reach away in each axis, or "".
proc nearest_site {x y width reach} {
    upvar #0 rows_at rows_at taken taken site_width site_width row_height row_height
    set best ""
    set best_distance $reach
    set nearby {}
    foreach row_y [dict keys $rows_at] {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy < $reach} {
            lappend nearby [list $dy $row_y]
        }
    }
    foreach entry [lsort -integer -index 0 $nearby] {
        lassign $entry dy row_y
        if {$dy >= $best_distance} break
        foreach row [dict get $rows_at $row_y] {
            lassign $row row_left row_right orient
            set start [expr {$row_left + (($x - $width / 2 - $row_left) / $site_width) * $site_width}]
            for {set step 0} {$step * $site_width + $dy < $best_distance} {incr step} {
                foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                    if {$left < $row_left || $left + $width > $row_right} continue
                    set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$distance >= $best_distance} continue
                    if {[in_keep_out $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]} continue
                    set free 1
                    if {[dict exists $taken $row_y]} {
                        foreach span [dict get $taken $row_y] {
                            if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                                set free 0
                                break
                            }
                        }
                    }
                    if {$free} {
                        set best [list $left $row_y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# GRID POINTS
set points {}
set fine_tiles {}
for {set row 0} {$row < 2 * $coarse_rows} {incr row} {
    for {set column 0} {$column < 2 * $coarse_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $fine_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $fine_y)}]
        foreach fine_box $fine_boxes {
            lassign $fine_box pattern x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict set fine_tiles "[expr {$column / 2}] [expr {$row / 2}]" 1
                lappend points [list $x $y fine]
                break
            }
        }
    }
}
for {set row 0} {$row < $coarse_rows} {incr row} {
    for {set column 0} {$column < $coarse_columns} {incr column} {
        if {[dict exists $fine_tiles "$column $row"]} continue
        set x [expr {round([$core xMin] + ($column + 0.5) * $coarse_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $coarse_y)}]
        lappend points [list $x $y coarse]
    }
}

# ANCHORS
# A group stands where a box of 2.7 x 2.7 um around its anchor is clear of
# every keep-out. The anchor is the nearest such place to the grid point,
# no farther than a quarter of the pitch in each axis. A point with none
# gets no group. An anchor added for cover (below) also keeps SPACING from
# every other anchor along each axis.
set footprint [expr {round(1.35 * $dbu)}]
set search_step [expr {4 * $site_width}]

proc anchor_near {x y grid {spacing 0}} {
    upvar #0 core core fine_x fine_x fine_y fine_y coarse_x coarse_x coarse_y coarse_y \
        footprint footprint search_step search_step row_height row_height anchors anchors
    set reach_x [expr {round(($grid eq "fine" ? $fine_x : $coarse_x) / 4)}]
    set reach_y [expr {round(($grid eq "fine" ? $fine_y : $coarse_y) / 4)}]
    set candidates {}
    for {set dx [expr {-$reach_x}]} {$dx <= $reach_x} {incr dx $search_step} {
        for {set dy [expr {-$reach_y}]} {$dy <= $reach_y} {incr dy $row_height} {
            lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance ax ay
        set x0 [expr {$ax - $footprint}]
        set y0 [expr {$ay - $footprint}]
        set x1 [expr {$ax + $footprint}]
        set y1 [expr {$ay + $footprint}]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
        if {[in_keep_out $x0 $y0 $x1 $y1]} continue
        set apart 1
        foreach other $anchors {
            if {max(abs($ax - [lindex $other 0]), abs($ay - [lindex $other 1])) < $spacing} {
                set apart 0
                break
            }
        }
        if {$apart} {
            return [list $ax $ay $grid]
        }
    }
    return ""
}

set anchors {}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y grid
    set anchor [anchor_near $x $y $grid]
    if {$anchor eq ""} {
        puts [format "spares: no room near %.2f %.2f (%s)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $grid]
        continue
    }
    lappend anchors $anchor
}

# COVER
# Where the fine quarters of a tile lie in one corner of it, the far side of
# the tile, or of a neighbour whose centre had no room, can be left without a
# group. Every free point of the rows, sampled every 2.16 um on every eighth
# row, must have a group within three quarters of the local pitch along each
# axis: the fine pitch inside the middle half of a fine unit's registers, the
# coarse pitch elsewhere. The cells of a group spread round its anchor, so a
# point counts as covered here only with 0.5 um to spare. The first point
# without cover brings back the nearest tile centre within its reach that
# holds no group and was not tried yet, anchored as above and at least half
# the fine pitch and 1.5 um from every other anchor. The points are then
# sampled again, until each is covered or has no untried centre in reach.
set coarse_pitch [expr {max($coarse_x, $coarse_y)}]
set fine_pitch [expr {$coarse_pitch / 2}]
set sample_step [expr {round(2.16 * $dbu)}]
set cover_margin [expr {round(0.5 * $dbu)}]
set cover_spacing [expr {round($fine_pitch / 2 + 1.5 * $dbu)}]
set tried [dict create]
foreach point $points {
    lassign $point x y grid
    if {$grid eq "coarse"} {
        dict set tried "[expr {int(($x - [$core xMin]) / $coarse_x)}] [expr {int(($y - [$core yMin]) / $coarse_y)}]" 1
    }
}
set given_up [dict create]
set added 0
while 1 {
    set hole ""
    foreach row_y [lsort -integer [dict keys $rows_at]] {
        if {($row_y - [$core yMin]) / $row_height % 8} continue
        set y [expr {$row_y + $row_height / 2}]
        foreach row [dict get $rows_at $row_y] {
            lassign $row row_left row_right
            for {set x [expr {$row_left + $sample_step / 2}]} {$x < $row_right} {incr x $sample_step} {
                if {[dict exists $given_up "$x $y"]} continue
                if {[in_keep_out $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
                set fine 0
                foreach box $middle_boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set fine 1
                    }
                }
                set limit [expr {0.75 * ($fine ? $fine_pitch : $coarse_pitch)}]
                set covered 0
                foreach anchor $anchors {
                    if {max(abs($x - [lindex $anchor 0]), abs($y - [lindex $anchor 1])) <= $limit - $cover_margin} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    set hole [list $x $y $limit]
                    break
                }
            }
            if {$hole ne ""} break
        }
        if {$hole ne ""} break
    }
    if {$hole eq ""} break
    lassign $hole hx hy limit
    set centres {}
    for {set row 0} {$row < $coarse_rows} {incr row} {
        for {set column 0} {$column < $coarse_columns} {incr column} {
            if {[dict exists $tried "$column $row"]} continue
            set x [expr {round([$core xMin] + ($column + 0.5) * $coarse_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $coarse_y)}]
            set distance [expr {max(abs($x - $hx), abs($y - $hy))}]
            if {$distance <= $limit - $cover_margin} {
                lappend centres [list $distance $column $row $x $y]
            }
        }
    }
    if {[llength $centres] == 0} {
        puts [format "spares: %.2f %.2f has no group in reach and no untried tile centre" \
            [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}]]
        dict set given_up "$hx $hy" 1
        continue
    }
    lassign [lindex [lsort -real -index 0 $centres] 0] distance column row x y
    dict set tried "$column $row" 1
    set anchor [anchor_near $x $y coarse $cover_spacing]
    if {$anchor eq ""} {
        puts [format "spares: %.2f %.2f has no group in reach, and the tile centre %.2f %.2f no room" \
            [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
    }
    puts [format "spares: %.2f %.2f has no group in reach; the tile centre %.2f %.2f gets one at %.2f %.2f" \
        [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}]]
    lappend anchors $anchor
    incr added
}
puts "spares: $added groups added for cover"

# NETS
set clock_nets [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$block findBTerm axi_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie_low]
if {$scan_tie eq "NULL"} {
    error "spares: the scan swap's SI tie net scan_tie_low is missing"
}
set axi_box [lrange [lsearch -inline -index 0 $fine_boxes u_axi*] 1 end]

# GROUPS
# Cells are placed one by one, flops first, on the free site nearest the
# anchor. Gates and ties are dont_touch. The flops are not, because the tree
# builder refuses a dont_touch sink.
set report [open $::env(REPORTS)/spares.tsv w]
puts $report [join {group instance cell x_um y_um orient grid clock} \t]
set group_count 0
set cell_count 0
set flop_count 0
set output_pins 0
set m2 [[$db getTech] findLayer M2]
foreach anchor $anchors {
    lassign $anchor x y grid
    set group [format g%02d $group_count]
    incr group_count

    set clock clk
    lassign $axi_box ax0 ay0 ax1 ay1
    if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
        set clock axi_clk
    }

    set ties [dict create]
    foreach value {low high} {
        dict set ties $value [odb::dbNet_create $block spare_${group}_$value]
    }

    foreach {kind count cell tie} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "spares: no cell ${cell}_ASAP7_75t_$vt"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            set place [nearest_site $x $y [$master getWidth] [expr {round(10.0 * $dbu)}]]
            if {$place eq ""} {
                error "spares: no free site for [$inst getName]"
            }
            lassign $place left bottom orient
            $inst setOrient $orient
            $inst setLocation $left $bottom
            $inst setPlacementStatus LOCKED
            dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}]]
            incr cell_count

            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm SI] connect $scan_tie
                [$inst findITerm D] connect [dict get $ties $tie]
                incr flop_count
            } elseif {$kind in {tielo tiehi}} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                $inst setDoNotTouch 1
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                $inst setDoNotTouch 1

                # Open output: an M2 blockage over each of its M1 shapes, so
                # that no base wire covers it and an ECO can still reach it.
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    foreach shape [$iterm getGeometries] {
                        set rect [lindex $shape 1]
                        odb::dbObstruction_create $block $m2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                    }
                    incr output_pins
                }
            }
            puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $group [$inst getName] [$master getName] \
                [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $orient $grid \
                [expr {$kind eq "flop" ? $clock : "-"}]]
        }
    }
    dict for {value net} $ties {
        $net setDoNotTouch 1
    }
}
close $report
global_connect

puts "spares: $group_count groups, $cell_count cells, $flop_count flops, $output_pins open outputs under M2 blockages"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
