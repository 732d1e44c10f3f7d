source flow/corners.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc center {box} {
    upvar micron micron
    format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# A clock pin's root port, through the tree's buffers and inverters.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return "-"
}

# FREE SPARES
# A gate is free while its inputs hang on its group's tie nets and its
# output is open. A flop is free while its D input is tied.
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} continue
    if {$kind in {tielo tiehi}} continue
    set free 1
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
            if {$pin eq "D" && ($net eq "NULL" || ![string match "spare_${group}_*" [$net getName]])} {
                set free 0
            }
            if {$pin in {D QN}} {
                lappend pins $iterm
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set free 0
            }
            lappend pins $iterm
        } else {
            if {$net eq "NULL" || ![string match "spare_${group}_*" [$net getName]]} {
                set free 0
            }
            lappend pins $iterm
        }
    }
    if {!$free} continue
    set clock -
    if {$kind eq "flop"} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
    }
    dict set spares $name [list $group $clock $pins]
}
puts "eco places: [dict size $spares] free spares"

# COVERED PINS
# A spare pin that a wire of another net crosses on M1 or M2, or a via to
# either, would shut the router out, so such a spare is not used. The
# group's own nets (ties, scan links) do not count, as a used group's tie
# nets are routed again. Pins are kept in 2 um buckets so that each wire
# shape is tried against a few.
set bucket [expr {round(2.0 * $micron)}]
set buckets {}
dict for {name entry} $spares {
    foreach iterm [lindex $entry 2] {
        set own [$iterm getNet]
        set own_name [expr {$own eq "NULL" ? "" : [$own getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                [[$iterm getInst] getTransform] apply $rect
                set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name $own_name]
                for {set bx [expr {[$rect xMin] / $bucket}]} {$bx <= [$rect xMax] / $bucket} {incr bx} {
                    for {set by [expr {[$rect yMin] / $bucket}]} {$by <= [$rect yMax] / $bucket} {incr by} {
                        dict lappend buckets "$bx $by" $pin_box
                    }
                }
            }
        }
    }
}
set covered {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set net_name [$net getName]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $buckets "$bx $by"]} continue
                foreach pin_box [dict get $buckets "$bx $by"] {
                    lassign $pin_box px0 py0 px1 py1 spare own
                    if {$own eq $net_name || [string match "[join [lrange [split $spare _] 0 1] _]_*" $net_name]} continue
                    if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                        dict set covered $spare $net_name
                    }
                }
            }
        }
    }
}
puts "eco places: [dict size $covered] spares with a pin under another net's wire"

# BASE TIMING
# The cut pins' latest arrivals at SS, on the base's extracted wires.
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)
proc arrival {iterm} {
    set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    format %.1f [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# RESULTS
set file [open $::env(PLACES) w]
puts $file "# generated by flow/eco2_places.tcl from $::env(IN_DB)"
puts $file "kind\tname\tcell\tgroup\tx_um\ty_um\tclock\tnet\tarrival_ps"
dict for {name entry} $spares {
    lassign $entry group clock pins
    set inst [$block findInst $name]
    set note [expr {[dict exists $covered $name] ? "covered by [dict get $covered $name]" : "-"}]
    puts $file "spare\t$name\t[[$inst getMaster] getName]\t$group\t[center [$inst getBBox]]\t$clock\t$note\t-"
}

# CUT AND LOAD PINS
# Each port of the cone is the driver pin of a base net, or the D pin of a
# changed register. An input port stands for the net behind its buffer.
set ports [open $::env(PORTS)]
foreach line [split [string trim [read $ports]] \n] {
    if {[string match {#*} $line] || [string match "port\t*" $line]} continue
    lassign [split $line \t] port kind name pin
    switch $kind {
        cell - changed {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco places: no cell $name in the base layout"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco places: $name has no net on $pin"
            }
            puts $file "pin\t$port\t$name/$pin\t-\t[center [$iterm getBBox]]\t-\t[[$iterm getNet] getName]\t[arrival $iterm]"
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $sinks] == 1 && [regexp {^BUF} [[[lindex $sinks 0] getInst] getMaster] getName]]} {
                set iterm [[[lindex $sinks 0] getInst] findITerm Y]
                puts $file "pin\t$port\t[[$iterm getInst] getName]/Y\t-\t[center [$iterm getBBox]]\t-\t[[$iterm getNet] getName]\t[arrival $iterm]"
            } else {
                set bterm [$block findBTerm $name]
                puts $file "pin\t$port\tPORT/$name\t-\t[center [$bterm getBBox]]\t-\t[$net getName]\t0.0"
            }
        }
        new { }
        default {
            error "eco places: port $port of kind $kind"
        }
    }
}
close $ports
close $file

# MACROS
# Their boxes, which the patch's wires cross only on the vertical M5: M2 and
# M4, the horizontal layers below M6, are blocked over a macro.
set file [open $::env(BLOCKS) w]
puts $file "# generated by flow/eco2_places.tcl from $::env(IN_DB)"
puts $file "name\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {[$box xMin] / $micron}] \
        [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $file
