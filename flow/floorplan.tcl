source flow/libraries.tcl
source flow/queries.tcl

read_verilog $::env(NETLIST)
link_design nnd
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STARTING UTILIZATION
# Flops are counted at the area of their scan twins, which replace them in the
# next stage, so the starting utilization holds after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# OUTLINE
# The outline froze with the RTL, sized for 54% starting utilization of the
# 1.1 GHz netlist, and every speed grade keeps it. The row count is 4 more
# than a multiple of 8, so that the flipped extrinsic SRAMs, flush with the
# core top, have their pins on the M4 tracks.
set row_height 0.270
set site_width 0.054
set rows 460
set site_pairs 1844
set core_height [expr {$rows * $row_height}]
set core_width [expr {$site_pairs * 2 * $site_width}]

# The margin is the smallest multiple of the row height, the site width and the
# M1, M3, M4 and M5 pitches (2.16 um), so rows and tracks start in step with the
# die origin. It holds the pins and their first via.
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Places a macro with its lower left corner at x y (um), then moves it up or
# down by less than one M4 pitch so that its M4 pins sit on the M4 tracks.
proc place_on_track {inst x y orientation direction} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    set pin [[$inst findITerm clk] getBBox]
    set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step}]
    if {$offset != 0} {
        set shift [expr {$direction eq "up" ? $step - $offset : -$offset}]
        lassign [$inst getLocation] location_x location_y
        $inst setPlacementStatus PLACED
        $inst setLocation $location_x [expr {$location_y + $shift}]
    }
    $inst setPlacementStatus FIRM
}

set sample_master fakeram_256x128
set sample_width 16.72
set sample_height 84.0
set weight_width 33.25
set weight_height 46.8
set channel 16.0
set halo 1.08

# The sample SRAMs, the weight store and the extrinsic pair share the core
# width: two sample pairs, two halos in front of the store's pins, the store
# and the extrinsic pair. What is left goes first to the clock entry corner in
# the south-west, up to 16.2 um, and the rest to the centre strip between the
# sample SRAMs and the weight store. The weight store never stands over the
# sample SRAMs, because the core is too short for that stack at the smaller
# sizes of HIDDEN.
set pair_width [expr {2 * $sample_width + $channel}]
set spare [expr {$core_width - 3 * $pair_width - $weight_width - 2 * $halo}]
set clock_corner [expr {min(16.2, floor($spare / $site_width) * $site_width)}]
if {$clock_corner < 5.4} {
    error [format "floorplan: the macros leave %.2f um for the clock entry corner, at least 5.4 are needed" $clock_corner]
}

# Sample SRAMs flush with the south edge in two facing pairs, pins into each
# pair's channel. The pairs stand back to back with no gap, so no sliver of
# rows is left between them.
set x [expr {$core_left + $clock_corner}]
foreach slot {0 1} {
    place_on_track [find_macro $sample_master "*u_sample_${slot}_lo?u_macro"] $x $core_bottom MY up
    set x [expr {$x + $sample_width + $channel}]
    place_on_track [find_macro $sample_master "*u_sample_${slot}_hi?u_macro"] $x $core_bottom R0 up
    set x [expr {$x + $sample_width}]
}

# Extrinsic SRAMs in the north-east corner around their own channel. Both are
# flipped about the x axis so that their clock pins face the channel mouth.
set ext_bottom [expr {$core_top - $sample_height}]
set ext_1_x [expr {$core_right - $sample_width}]
set ext_0_x [expr {$ext_1_x - $channel - $sample_width}]
place_on_track [find_macro $sample_master "*u_ext_1?u_macro"] $ext_1_x $ext_bottom MX down
place_on_track [find_macro $sample_master "*u_ext_0?u_macro"] $ext_0_x $ext_bottom R180 down

# Weight store back to back with E0, with no gap, pins west towards the layer
# one columns. Neither macro has pins on the abutting sides.
set weight_x [expr {$ext_0_x - $weight_width}]
set weight_bottom [expr {$core_top - $weight_height}]
place_on_track [find_macro fakeram7_64x256 "*u_weight_store?u_macro"] $weight_x $weight_bottom R0 down

# TAPS
# Rows closer than the halo to a macro are cut, which is the keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# BLOCKAGES
# The keep-outs are also placement blockages, so that global placement, which
# does not see the cut rows, leaves them empty too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}] \
        [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}] \
        [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}] \
        [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]]
}

# Pin escape in front of the weight store. Every M4 track there carries a pin,
# so global placement keeps 12 um clear. The blockage is soft, because the
# legalizer treats a partial one as hard and the taps in it would then fail.
set escape 12.0
create_blockage -soft -region [list [expr {$weight_x - $escape}] $weight_bottom $weight_x $core_top]

# Room at the clock entry for the root buffers of both clocks. Global placement
# keeps out, and the clock tree step may use it.
create_blockage -soft -region [list $core_left $core_bottom [expr {$core_left + $clock_corner}] [expr {$core_bottom + 12.0}]]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# POWER GRID
source flow/pdn.tcl

# PINS
# Every signal and clock pin has its fixed place in the pin map, the same in
# every speed grade, so the pin placer places none.
foreach row [read_pin_map $::env(PIN_MAP)] {
    if {[dict get $row kind] ne "pin"} continue
    set name [dict get $row name]
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: the pin map names $name, which is no port"
    }
    place_pin -pin_name $name -layer [dict get $row layer] \
        -location [list [dict get $row x] [dict get $row y]] \
        -pin_size [list [dict get $row width] [dict get $row height]]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
        error "floorplan: port [$bterm getName] has no place in the pin map"
    }
}

# CHECKS AND RESULTS
set cells_on_rows 1
source flow/check_placed.tcl

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
