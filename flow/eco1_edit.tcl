source flow/libraries.tcl
source flow/queries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)

# START STATE
# Every start cell is LOCKED for the whole edit, so that legalization moves
# only the new cells. The statuses go back before the database is written.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {list PORT [$bterm getName]}]]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# FILL
remove_fillers

# EDIT LIST
set cells {}
set pins {}
set boundary {}
set loads {}
set clocks {}
set file [open $::env(EDITS)]
foreach line [split [string trim [read $file]] \n] {
    if {[string match {#*} $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell     { lappend cells [lrange $fields 1 2] }
        pin      { lappend pins [lrange $fields 1 3] }
        boundary { dict set boundary [lindex $fields 1] [lindex $fields 2] }
        load     { lappend loads [lrange $fields 1 3] }
        clock    { lappend clocks [lrange $fields 1 2] }
    }
}
close $file

# BOUNDARY NETS
# A register output is its QN net. An input port is the net behind its port
# buffer, so that the port keeps one load.
set nets {}
dict for {id source} $boundary {
    lassign $source kind name pin
    if {$kind eq "cell"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco edit: no cell $name in the start layout"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_eco1_$pin"]
            [$inst findITerm $pin] connect $net
        }
    } elseif {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] == 1 && [regexp {^BUF} [[[lindex $sinks 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $sinks 0] getInst]
            set net [[$buffer findITerm Y] getNet]
        }
    } else {
        error "eco edit: boundary $id from '$source'"
    }
    dict set nets $id $net
}

# NEW CELLS
# New registers become the scan flops of their drive and Vt under their
# synthesized names.
set new_cells {}
set new_flops {}
# The database keeps the brackets of a flat name escaped, as the start
# layout's registers have them.
proc db_name {name} {
    string map {[ {\[} ] {\]}} $name
}
foreach entry $cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    if {$master eq "NULL" || $master eq ""} {
        error "eco edit: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco edit: cell $name exists already"
    }
    dict set new_cells [$inst getName] $inst
    if {$twin ne ""} {
        dict set new_flops [$inst getName] $inst
    }
}
foreach entry $pins {
    lassign $entry name pin id
    if {![dict exists $nets $id]} {
        dict set nets $id [odb::dbNet_create $block $id]
    }
    [[dict get $new_cells [db_name $name]] findITerm $pin] connect [dict get $nets $id]
}

# CHANGED REGISTERS
set old_nets {}
foreach entry $loads {
    lassign $entry name pin id
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $nets $id]
}

# DEAD GATES
# A gate whose outputs drive nothing goes, and so, in turn, do the gates
# that fed only it. Registers, macros and clock cells stay.
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq ""} continue
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} [[$driver getMaster] getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && [llength [$other getITerms]] > 1} {
            set live 1
        }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            lappend old_nets [$input getName]
        }
    }
    lappend removed [$driver getName]
    set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}
puts "eco edit: [dict size $new_cells] cells added ([dict size $new_flops] flops), [llength $removed] dead gates removed"

# INITIAL PLACES
# Each new cell starts at the mean place of the cells it shares nets with,
# repeated so that the new cells settle between their fixed neighbours. Nets
# of more than 16 pins (resets, enables) are left out of the mean.
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places {}
dict for {name inst} $new_cells {
    dict set places $name $center
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name inst} $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} continue
                if {[dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
dict for {name inst} $new_cells {
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

# CLOCKS
# A new flop takes the leaf net of the nearest flop of its own unit that the
# free clk tree clocks (no clock gate on the way), so no tree cell is added
# and the unit's paths keep their skew.
proc free_clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
set clock_leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $new_flops [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_leaves $net]} {
        dict set clock_leaves $net [free_clock_port $net]
    }
}
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach other $candidates {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set free_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_flops [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict get $clock_leaves [[$inst findITerm CLK] getNet]] eq "clk"} {
        lappend free_flops $inst
    }
}
set clock_report [open $reports/eco1_clocks.txt w]
puts $clock_report "flop\tleaf net\tbeside"
foreach entry $clocks {
    lassign $entry name pin
    set inst [dict get $new_flops [db_name $name]]
    set unit [lindex [split $name .] 0]
    set group [lmap flop $free_flops {expr {[string match $unit.* [$flop getName]] ? $flop : [continue]}}]
    if {![llength $group]} {
        error "eco edit: no free-clock flop of $unit for $name"
    }
    set neighbour [nearest $inst $group]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm $pin] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts $clock_report "$name\t[$leaf getName]\t[$neighbour getName]"
}
close $clock_report

# SCAN CHAINS
# Each new flop goes in front of the nearest flop of a clk chain that still
# has room, so that chains 1 to 7 end within one flop of each other.
set chains {}
set file [open $::env(START_CHAINS)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line \t] chain order name
    dict lappend chains $chain $name
}
close $file
set clk_chains {1 2 3 4 5 6 7}
set total [dict size $new_flops]
foreach chain $clk_chains {
    incr total [llength [dict get $chains $chain]]
}
set floor [expr {$total / [llength $clk_chains]}]
set ceilings [expr {$total % [llength $clk_chains]}]
set lengths {}
foreach chain $clk_chains {
    dict set lengths $chain [llength [dict get $chains $chain]]
}
set scan_report [open $reports/eco1_scan.txt w]
puts $scan_report "flop\tchain\tin front of"
dict for {name inst} $new_flops {
    set at_ceiling 0
    dict for {chain length} $lengths {
        if {$length > $floor} {
            incr at_ceiling
        }
    }
    set candidates {}
    foreach chain $clk_chains {
        set length [dict get $lengths $chain]
        if {$length + 1 > $floor + 1} continue
        if {$length + 1 > $floor && $at_ceiling >= $ceilings} continue
        foreach flop_name [dict get $chains $chain] {
            lappend candidates [$block findInst $flop_name]
        }
    }
    set next [nearest $inst $candidates]
    set next_name [$next getName]
    foreach chain $clk_chains {
        set index [lsearch -exact [dict get $chains $chain] $next_name]
        if {$index >= 0} break
    }
    set si [$next findITerm SI]
    set feed [$si getNet]
    $si disconnect
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $link
    }
    $si connect $link
    [$inst findITerm SI] connect $feed
    dict set chains $chain [linsert [dict get $chains $chain] $index [$inst getName]]
    dict incr lengths $chain
    puts $scan_report "[$inst getName]\t$chain\t$next_name"
}
close $scan_report

set file [open $reports/scan_chains.txt w]
puts $file "chain\torder\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
    set order 0
    foreach name [dict get $chains $chain] {
        puts $file "$chain\t$order\t$name"
        incr order
    }
}
close $file
puts "eco edit: clk chain lengths [dict values $lengths]"

# CHECK
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "eco edit: $name pin [[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# CHANGED NETS
# A net that gained or lost a pin is routed again in the next stage.
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
set file [open $reports/eco1_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
set file [open $reports/eco1_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $reports/eco1_added.txt w]
puts $file [join [lsort [lmap inst [dict values $new_cells] {$inst getName}]] \n]
close $file
puts "eco edit: [llength $changed] nets to route"

# RESULTS
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_connect
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
