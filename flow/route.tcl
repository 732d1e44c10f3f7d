source flow/corners.tcl
source flow/timing_summary.tcl
source flow/slice_registers.tcl
read_db $::env(IN_DB)

# Repairs keep to the cells that synthesis may use, and add no SLVT cell.
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
set slice_registers [hold_slice_registers]
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/scan_enable.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(REPORTS)/8_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_summary $::env(REPORTS)/8_global_route_timing.txt
global_route -start_incremental

# Setup is repaired only where it fails. On a design that met it, the
# repair still resized some 650 cells, for under 1 ps of setup slack after
# routing.
set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
    repair_timing -setup
}

# Hold keeps a 5 ps margin. Input paths with a zero minimum delay read up
# to 6 ps worse after detailed routing than here (scan_in[0] into the
# axi_clk reset synchronizer went from +3 to -3 ps).
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary $::env(REPORTS)/8_global_route_repaired.txt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/8_route_drc.rpt -droute_end_iter 64 -verbose 1

# The kit's LEF has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $::env(REPORTS)/8_antenna.rpt]
if {$antenna_violations} {
    error "route: $antenna_violations antenna violations"
}

# SPARE OUTPUT PINS
# Every open spare output must stay reachable for a metal-only ECO, so no
# signal wire or via may cover any of its M1 shapes. The shapes are bucketed
# by row to keep the search short.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_shapes {}
set open_pins 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
        incr open_pins
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            dict lappend pin_shapes [expr {[$rect yMin] / $row_height}] \
                [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
        }
    }
}
set covered {}
set wire_shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            set layer [$via getBottomLayer]
        } else {
            set layer [$wire_shape getTechLayer]
        }
        if {[$layer getName] ni {M1 M2}} continue
        set x0 [$wire_shape xMin]
        set y0 [$wire_shape yMin]
        set x1 [$wire_shape xMax]
        set y1 [$wire_shape yMax]
        for {set bucket [expr {$y0 / $row_height}]} {$bucket <= $y1 / $row_height} {incr bucket} {
            if {![dict exists $pin_shapes $bucket]} continue
            foreach pin [dict get $pin_shapes $bucket] {
                lassign $pin px0 py0 px1 py1 name
                if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                    dict set covered $name [$net getName]
                }
            }
        }
    }
}
set spare_report [open $::env(REPORTS)/8_spare_pins.txt w]
puts $spare_report "spare outputs: $open_pins open, [dict size $covered] covered by signal wires"
dict for {name net} $covered {
    puts $spare_report "$name covered by $net"
}
close $spare_report
puts "spare outputs: $open_pins open, [dict size $covered] covered by signal wires"
if {$open_pins == 0 || [dict size $covered]} {
    error "route: [dict size $covered] of $open_pins open spare outputs are covered by signal wires"
}

# FILL
# Each flavour has its own implant layer, so a gap takes the fillers of the
# flavour beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# RESULTS
release_slice_registers $slice_registers
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
