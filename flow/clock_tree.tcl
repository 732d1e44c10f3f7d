source flow/corners.tcl
source flow/clock_arrivals.tcl
source flow/timing_summary.tcl
source flow/slice_registers.tcl
read_db $::env(IN_DB)

# Repairs keep to the cells that synthesis may use, and add no SLVT cell.
set_dont_use [concat $::env(DONT_USE) *_ASAP7_75t_SL]
set slice_registers [hold_slice_registers]
source flow/constraints.tcl
source flow/scan_enable.tcl

# Clock wires are priced as M5, the layer of the trunks, and not by the
# kit's average over all layers, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK GATE CLONES
# Splits the sinks into the given number of groups of about equal size,
# cutting the longer side of their bounding box each time, so that every
# group is a compact region.
proc split_by_location {sinks parts} {
    if {$parts <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round([llength $sinks] * double($first_parts) / $parts)}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# A gate that drives flops all over the core hangs a deep subtree of its own
# behind one cell, which the tree can't balance against the free branches
# nearby. Each such gate is copied so that every copy drives about 200 flops
# of one region. The copies share the enable and test enable.
set flops_per_gate 200
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[[$iterm getInst] getName] eq [$gate getName]} continue
        lappend sinks [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
    }
    set parts [expr {max(1, round([llength $sinks] / double($flops_per_gate)))}]
    if {$parts == 1} continue

    set index 0
    foreach group [split_by_location $sinks $parts] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_region_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        set x [expr {round([mean_of [lmap sink $group {lindex $sink 1}]])}]
        set y [expr {round([mean_of [lmap sink $group {lindex $sink 2}]])}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    puts "clock gate [$gate getName]: [llength $sinks] flops in $parts regions"
}
global_connect

# The copies load the enable and scan_en nets all over the core, so those
# nets are buffered again, with the copies placed legally first.
detailed_placement
estimate_parasitics -placement
repair_design

# SRAM CLOCK GATES OFF
# Each SRAM's clock pin is driven by the clock gate of its wrapper, which
# passes an edge only in the cycles that access the SRAM. The tree builder
# would give those gates a tree of their own, balanced apart from the
# registers. The gates are found as the drivers of the SRAM clock pins, and
# their clock inputs are taken off before the tree and hung on the register
# tree after it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [[net_driver [[$inst findITerm clk] getNet]] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "the clock pin of [$inst getName] is driven by [$gate getName] ([[$gate getMaster] getName]), not by a clock gate"
        }
        lappend srams [list $inst $gate]
        [$gate findITerm CLK] disconnect
    }
}
puts "[llength $srams] SRAM clock gates off the tree"

# ROOT BUFFERS
# Each clock gets one strong buffer at the south-west corner, next to its
# pin, in the room that placement kept free there.
set root_cell BUFx24_ASAP7_75t_L
set root_x 6.0
set root_y 3.0
set roots {}
foreach clock {clk axi_clk} {
    insert_buffer -net $clock -buffer_cell $root_cell -location [list $root_x $root_y] \
        -buffer_name ${clock}_root -net_name ${clock}_root
    set root [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$root getName]]
    puts "$clock root [$root getName] [[$root getMaster] getName]"
    dict set roots $clock $root
    set root_y [expr {$root_y + 2.0}]
}

# CLOCK TREE
# The tree is built from the clock ports, so that gated and free branches
# are balanced together. Naming the root nets instead would leave the gated
# nets unbalanced.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The tree builder also puts a buffer of its own on each port net, in front of
# the root buffer, which only adds delay. It is taken out.
dict for {clock root} $roots {
    unset_dont_touch [get_cells [$root getName]]
    set port_net [[$block findBTerm $clock] getNet]
    while {[[set load [[lindex [$port_net getITerms] 0] getInst]] getName] ne [$root getName]} {
        set next_net [[$load findITerm Y] getNet]
        [$load findITerm A] disconnect
        foreach iterm [$next_net getITerms] {
            if {[[$iterm getInst] getName] eq [$load getName]} continue
            $iterm disconnect
            $iterm connect $port_net
        }
        puts "removed [$load getName] ahead of the $clock root"
        odb::dbInst_destroy $load
        odb::dbNet_destroy $next_net
    }
    set_dont_touch [get_cells [$root getName]]
}
estimate_parasitics -placement

# FREE CLK TREE
# The free part of the clk tree is what its root reaches through buffers
# alone. Each net is listed with its depth below the root and whether it
# drives registers.
proc tree_nets {root_net} {
    set found {}
    set nets [list [list $root_net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[string match *DF* [$master getName]]} {
                set drives_registers 1
            }
        }
        lappend found [list $net $depth $drives_registers]
    }
    return $found
}

set tree [tree_nets [[[dict get $roots clk] findITerm Y] getNet]]
set leaf_depth 0
foreach entry $tree {
    lassign $entry net depth drives_registers
    if {$drives_registers} {
        set leaf_depth [expr {max($leaf_depth, $depth)}]
    }
}

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each SRAM's clock gate stands beside its clock pin and is fed from the free
# tree so that the pin's clock, the gate's own delay included, comes 0 to
# 22 ps before the registers that write into the SRAM. The SRAM inputs need
# 55 ps of hold, and each picosecond that their clock comes late is one more
# to pad there. The gate first hangs on the nearest net two levels above the
# register leaves. The nets of the free tree near the pin are then tried in
# the order of the arrival that they promise, each one timed with the kit's
# gates of drive 3 to 5, and the pair that lands nearest the aim is kept. The
# wrapper's drive is the first tried and is kept on a tie. A few nets serve
# all the SRAMs, so the drives set the arrival finer than the nets can:
# with drive 5 alone, pins landed up to 11 ps from the aim. The aim is 14 ps
# early, not the window's centre of 11 ps: on the first gated layouts of
# both grades the pins came 3 ps later against their writers after routing
# than this estimate gave, on the mean over the 14 pins (from 2 ps earlier
# to 8 ps later).
set sram_early 14.0
set sram_reach 80.0
set sram_tries 12
set sram_gate_cells {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set feeds {}
set free_nets {}
foreach entry $tree {
    lassign $entry net depth
    if {$depth == $leaf_depth - 2} {
        lappend feeds $net
    }
    if {$depth > 0} {
        lappend free_nets $net
    }
}

proc net_distance {net x y} {
    lassign [centre [[[net_driver $net] getInst] getBBox]] net_x net_y
    expr {abs($net_x - $x) + abs($net_y - $y)}
}

proc nearest_net {nets x y} {
    set nearest ""
    foreach net $nets {
        set distance [net_distance $net $x $y]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    return [list $nearest $nearest_distance]
}

proc driver_arrival {net} {
    set driver [net_driver $net]
    clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk slow
}

proc feed_sram {gate net} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
}

foreach pair $srams {
    lassign $pair sram gate
    set gate_master [$gate getMaster]
    set clock_pin [$sram findITerm clk]
    lassign [centre [$clock_pin getBBox]] pin_x pin_y
    lassign [nearest_net $feeds $pin_x $pin_y] feed feed_distance

    # The gate stands in front of the pin, outside the keep-out.
    set box [$sram getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
    set x [expr {$pin_x + $side * round(2.0 * $dbu) - ($side < 0 ? [$gate_master getWidth] : 0)}]
    set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$gate_master getHeight])}]
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    estimate_parasitics -placement

    set sram_pin [get_pins [$sram getName]/clk]
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set writers {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {![get_property $pin is_port] && ![catch {clock_arrival $pin clk slow} arrival]} {
            lappend writers $arrival
        }
    }
    set target [expr {[mean_of $writers] - $sram_early}]
    set gate_delay [expr {[clock_arrival $sram_pin clk slow] - [driver_arrival $feed]}]

    set candidates {}
    foreach net $free_nets {
        if {[net_distance $net $pin_x $pin_y] <= $feed_distance + $sram_reach * $dbu} {
            lappend candidates [list [expr {abs([driver_arrival $net] + $gate_delay - $target)}] $net]
        }
    }
    set best [list $feed [$gate_master getName]]
    set best_error [expr {abs([clock_arrival $sram_pin clk slow] - $target)}]
    set cells [concat [list [$gate_master getName]] [lsearch -all -inline -not -exact $sram_gate_cells [$gate_master getName]]]
    foreach cell $cells {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tries - 1}]] {
            set net [lindex $candidate 1]
            feed_sram $gate $net
            set error [expr {abs([clock_arrival $sram_pin clk slow] - $target)}]
            if {$error < $best_error} {
                set best [list $net $cell]
                set best_error $error
            }
        }
    }
    lassign $best best cell
    $gate swapMaster [[ord::get_db] findMaster $cell]
    set gate_master [$gate getMaster]
    feed_sram $gate $best
    puts [format "%s: clock gate %s (%s, %.1f ps) fed from %s, %.1f um away, clock %.1f ps before its %d writers' mean (slow)" \
        [$sram getName] [$gate getName] [$gate_master getName] \
        [expr {[clock_arrival $sram_pin clk slow] - [driver_arrival $best]}] [$best getName] \
        [expr {double([net_distance $best $pin_x $pin_y]) / $dbu}] \
        [expr {[mean_of $writers] - [clock_arrival $sram_pin clk slow]}] [llength $writers]]
}
global_connect
estimate_parasitics -placement

# PORT REGISTERS
# Each clock's port registers must stay close to the clock's mean arrival,
# on which the port budgets rest. A register more than half the 40 ps window
# early at the slow corner gets a buffer in front of its clock pin, one for
# all such registers of its leaf net.
set port_window 40.0
set port_delay_cell BUFx2_ASAP7_75t_L
foreach clock {clk axi_clk} {
    set mean [mean_of [dict values [clock_arrivals $clock slow]]]
    set early {}
    foreach pin [port_register_pins $clock] {
        if {[clock_arrival $pin $clock slow] < $mean - $port_window / 2} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        }
    }
    dict for {net pins} $early {
        insert_buffer -load_pins $pins -buffer_cell $port_delay_cell \
            -buffer_name port_clock_delay -net_name port_clock_delay
        puts "$clock port registers on $net: [llength $pins] delayed"
    }
}
estimate_parasitics -placement

# AXI_CLK AGAINST CLK
# The axi_clk tree is small and ends early. Buffers after its root delay it
# until its mean is within 15 ps of the clk mean at one corner, which leaves
# the other well inside 30 ps, and the crossing needs no hold padding.
set axi_root_net [[[dict get $roots axi_clk] findITerm Y] getNet]
set axi_delay_cell BUFx6f_ASAP7_75t_L
for {set added 0} {$added < 10} {incr added} {
    set lag {}
    foreach corner {slow fast} {
        lappend lag [expr {[mean_of [dict values [clock_arrivals clk $corner]]] \
            - [mean_of [dict values [clock_arrivals axi_clk $corner]]]}]
    }
    puts [format "axi_clk ends %.1f ps (slow) and %.1f ps (fast) before clk" {*}$lag]
    if {[tcl::mathfunc::min {*}$lag] < 15.0} break
    set loads {}
    foreach iterm [$axi_root_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -load_pins $loads -buffer_cell $axi_delay_cell \
        -location [list [expr {$root_x + 2.0 * ($added + 1)}] $root_y] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
}

# ARRIVALS AFTER THE TREE
foreach corner {slow fast} {
    foreach clock {clk axi_clk} {
        set values [dict values [clock_arrivals $clock $corner]]
        set ports [dict values [clock_arrivals $clock $corner [port_register_pins $clock]]]
        puts [format "%s %s: mean %.1f, sinks %.1f to %.1f, port registers %.1f to %.1f" $clock $corner \
            [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
    }
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean arrival, which the constraints find
# once the tree is built.
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/scan_enable.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
timing_summary $::env(REPORTS)/7_cts_before_repair.txt

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 5

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKS AND RESULTS
timing_summary $::env(REPORTS)/7_cts_timing.txt
report_clock_skew -setup > $::env(REPORTS)/7_cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS)/7_cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS)/7_cts_timing.txt
report_design_area

release_slice_registers $slice_registers
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
