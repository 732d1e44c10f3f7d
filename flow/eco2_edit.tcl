source flow/corners.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)

# START STATE
proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {list PORT [$bterm getName]}]]
}
set start_pins {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [llength [$block getInsts]]

# EDIT LIST
set cuts {}
set flops {}
set gates {}
set pins {}
set loads {}
set file [open $::env(EDITS)]
foreach line [split [string trim [read $file]] \n] {
    if {[string match {#*} $line] || [string match "kind\t*" $line]} continue
    lassign [split $line \t] kind name pin value
    switch $kind {
        cut  { dict set cuts $name [list $value $pin] }
        flop { dict set flops $name $value }
        gate { dict set gates $name $value }
        pin  { lappend pins [list $name $pin $value] }
        load { lappend loads [list $name $pin $value] }
        default { error "eco edit: line '$line'" }
    }
}
close $file

# CUT NETS
# A cut is the net on a base driver pin. An input port stands for the net
# behind its port buffer.
set nets {}
dict for {id source} $cuts {
    lassign $source name pin
    if {$pin eq "-"} {
        set net [[$block findBTerm $name] getNet]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] == 1 && [regexp {^BUF} [[[lindex $sinks 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
        }
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco edit: no cell $name in the base layout"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco edit: $name/$pin has no net"
        }
    }
    dict set nets $id $net
}

# Each spare flop's QN net carries the new register's output. It stays in
# its scan chain, so the patch's loads join that net.
dict for {spare register} $flops {
    foreach entry $pins {
        lassign $entry name pin id
        if {$name eq $spare && $pin eq "QN"} {
            dict set nets $id [[[$block findInst $spare] findITerm QN] getNet]
        }
    }
}

# SPARES
# A used gate loses dont_touch and its ties, and its open output loses the
# M2 blockage over it.
set m2 [[$db getTech] findLayer M2]
set blockages_removed 0
dict for {spare master} $gates {
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco edit: no free $master named $spare"
    }
    $inst setDoNotTouch 0
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                foreach obstruction [$block getObstructions] {
                    set box [$obstruction getBBox]
                    if {[$box getTechLayer] ne $m2} continue
                    if {[$box xMin] <= [$rect xMax] && [$box xMax] >= [$rect xMin]
                        && [$box yMin] <= [$rect yMax] && [$box yMax] >= [$rect yMin]} {
                        odb::dbObstruction_destroy $obstruction
                        incr blockages_removed
                    }
                }
            }
        }
    }
}

# CONNECTIONS
set created 0
proc patch_net {id} {
    upvar nets nets block block created created
    if {![dict exists $nets $id]} {
        if {![string match eco2_* $id]} {
            error "eco edit: net $id is neither cut nor new"
        }
        dict set nets $id [odb::dbNet_create $block $id]
        incr created
    }
    dict get $nets $id
}
foreach entry $pins {
    lassign $entry name pin id
    if {[dict exists $flops $name] && $pin eq "QN"} continue
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco edit: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && ![string match "spare_*" [$old getName]]} {
        error "eco edit: $name/$pin is on [$old getName], not on a tie net"
    }
    # Tie nets are dont_touch, which bars the disconnect. It is set again
    # once the pin has left.
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect [patch_net $id]
}
foreach entry $loads {
    lassign $entry name pin id
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco edit: no register $name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $id]
}
puts "eco edit: [dict size $gates] gates and [dict size $flops] flops bound, $created nets created,\
    $blockages_removed M2 blockages removed"

# CHANGED NETS
# A changed net is routed again whole, unless it has wires on M6 or above
# and only gained pins: it then keeps its wires, and the route adds a branch
# to the new pins.
proc high_wires {net} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M6 M7 M8 M9}} {
            return 1
        }
    }
    return 0
}
set whole {}
set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set now [net_pins $net]
    if {![dict exists $start_pins $name]} {
        lappend whole $name
        continue
    }
    set before [dict get $start_pins $name]
    if {$before eq $now} continue
    set lost [lmap pin $before {expr {$pin in $now ? [continue] : $pin}}]
    set gained [lmap pin $now {expr {$pin in $before ? [continue] : $pin}}]
    if {[llength $lost] || [$net getWire] eq "NULL" || ![high_wires $net]} {
        lappend whole $name
    } else {
        lappend branches [list $name $gained]
    }
}

# HIGH LAYERS
# Wires on M6 and above must stay, so a net that is routed again whole may
# have none there.
foreach name $whole {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M6 M7 M8 M9}} {
            error "eco edit: $name is routed again whole but has wires on $layer"
        }
    }
}

# COVERED PINS
# No net that the route holds may cross a pin that changed net.
set routed {}
foreach name $whole {
    dict set routed $name 1
}
foreach entry $branches {
    dict set routed [lindex $entry 0] 1
}
set boxes {}
foreach spare [concat [dict keys $gates] [dict keys $flops]] {
    set inst [$block findInst $spare]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $routed [$net getName]]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                [$inst getTransform] apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "$spare/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
set covers {}
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 pin
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                lappend covers "$pin under [$net getName]"
            }
        }
    }
}
# A net of the spare groups (a tie net or a spare flop's scan net) that
# covers a pin is routed again with the patch, as the nets-rerouted goal
# allows. Any other covering net stops the edit.
set held_covers {}
foreach cover [lsort -unique $covers] {
    set name [lindex $cover end]
    if {[regexp {^spare_g\d+_} $name] && ![high_wires [$block findNet $name]]} {
        if {![dict exists $routed $name]} {
            lappend whole $name
            dict set routed $name 1
        }
    } else {
        lappend held_covers $cover
    }
}
if {[llength $held_covers]} {
    error "eco edit: held wires cover pins of the patch: $held_covers"
}

# RESULTS
set file [open $reports/eco2_nets_whole.txt w]
puts $file [join [lsort $whole] \n]
close $file
set file [open $reports/eco2_nets_branch.txt w]
foreach entry [lsort -index 0 $branches] {
    lassign $entry name gained
    puts $file "$name\t[join [lmap pin $gained {join $pin /}] { }]"
}
close $file
set file [open $reports/eco2_used.txt w]
puts $file [join [lsort [concat [dict keys $gates] [dict keys $flops]]] \n]
close $file
if {[llength [$block getInsts]] != $start_cells} {
    error "eco edit: the cell count changed"
}
puts "eco edit: [llength $whole] nets routed whole, [llength $branches] nets get a branch"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# PROJECTION
# The patch's paths are timed before any routing, in functional mode at
# both corners. Held nets keep the base's extracted wires. A patch net gets
# the capacitance of its pins' half perimeter (a branch: from the nearest
# old pin to its new pins), with a fifth added for detours, and no
# resistance.
source flow/timing_summary.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)
set micron [expr {double([$block getDbUnitsPerMicron])}]
set wire_ff_per_um [expr {1.2 * 0.173323}]
proc pin_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
set estimated {}
foreach name $whole {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2} continue
    lassign [pin_box [$net getITerms]] x0 y0 x1 y1
    dict set estimated $name [expr {($x1 - $x0 + $y1 - $y0) / $micron}]
}
foreach entry $branches {
    lassign $entry name gained
    set net [$block findNet $name]
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $gained} {
            lappend new_pins $iterm
        } else {
            lappend old_pins $iterm
        }
    }
    lassign [pin_box $new_pins] x0 y0 x1 y1
    set best inf
    foreach iterm $old_pins {
        lassign [pin_box [concat $new_pins [list $iterm]]] bx0 by0 bx1 by1
        set best [expr {min($best, ($bx1 - $bx0 + $by1 - $by0) / $micron)}]
    }
    dict set estimated $name $best
}
dict for {name length} $estimated {
    set_load [expr {$length * $wire_ff_per_um}] [get_nets [string map {[ \\[ ] \\]} $name]]
}
set spare_pins [get_pins -of_objects [get_cells [concat [dict keys $gates] [dict keys $flops]]]]
set file [open $::env(PROJECTION) w]
puts $file "# generated by flow/eco2_edit.tcl: the patch's paths before routing, base wires extracted, patch wires estimated"
puts $file "clock periods: clk $::env(CLK_PERIOD_PS) ps, axi_clk $::env(AXI_CLK_PERIOD_PS) ps"
set total 0.0
dict for {name length} $estimated {
    set total [expr {$total + $length}]
}
puts $file [format "patch wires: %d nets, %.1f um estimated" [dict size $estimated] $total]
foreach {corner delay check} {slow max setup fast min hold} {
    set worst [find_timing_paths -scenes $corner -path_delay $delay -through $spare_pins -group_path_count 1 -sort_by_slack]
    set all [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    puts $file [format "%-4s %-5s patch paths worst %8.1f ps, whole design worst %8.1f ps" $corner $check \
        [get_property [lindex $worst 0] slack] [get_property [lindex $all 0] slack]]
}
puts $file ""
puts $file "endpoint slack of the patch (ps): setup at SS, hold at FF"
foreach endpoint [lsort -unique [concat [lmap entry $loads {lindex $entry 0}] [dict keys $flops]]] {
    set pin [get_pins "[string map {[ \\[ ] \\]} $endpoint]/D"]
    set setup [find_timing_paths -scenes slow -path_delay max -to $pin -group_path_count 1]
    set hold [find_timing_paths -scenes fast -path_delay min -to $pin -group_path_count 1]
    set name $endpoint
    if {[dict exists $flops $endpoint]} {
        set name "$endpoint ([dict get $flops $endpoint])"
    }
    puts $file [format "%8.1f %8.1f  %s" [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] $name]
}
close $file
report_checks -path_delay max -scenes slow -through $spare_pins -group_path_count 6 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $::env(PROJECTION)
report_checks -path_delay min -scenes fast -through $spare_pins -group_path_count 6 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $::env(PROJECTION)
