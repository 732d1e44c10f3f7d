# VERDICTS
set results {}
proc verdict {name faults} {
    upvar results results
    if {[llength $faults]} {
        puts "FAIL $name"
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        if {[llength $faults] > 20} {
            puts "  and [expr {[llength $faults] - 20}] more"
        }
    } else {
        puts "PASS $name"
    }
    lappend results [expr {[llength $faults] == 0}]
}

# TARGETS
set utilization_target 54.0
set utilization_tolerance 1.0
set aspect_target 1.6
set aspect_tolerance 0.03
set halo_um 1.08
set channel_um 16.0
set flush_um 0.048
set chain_count 8
set escape_um 12.0
set port_depth_um 4.32
set coarse_columns 8
set coarse_rows 5
set spare_share 0.015

# INPUTS
# DEF is the placed design, START_DEF the design right after the scan swap,
# which sets the starting utilization, CHAINS the stitch stage's list and
# SLOTS the bit-slice slot table. CASE, if set, alters the placed design for
# the bad inputs under tests/cases.
foreach name {DEF START_DEF CHAINS SLOTS LEF_TECH LEF_CELLS LEF_MACROS} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [list $::env(DEF) $::env(START_DEF) $::env(CHAINS) $::env(SLOTS)] {
    if {![file readable $path]} {
        puts "FAIL inputs: cannot read $path"
        exit 1
    }
}
if {[catch {
    foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS) $::env(LEF_MACROS)] {
        read_lef $lef
    }
} message]} {
    puts "FAIL inputs: $message"
    exit 1
}

# Reads a DEF into a fresh block of its own and returns the block.
proc read_block {path} {
    set db [ord::get_db]
    set chip [$db getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $path
    return [ord::get_db_block]
}

proc area_um2 {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

if {[catch {

# STARTING UTILIZATION
set block [read_block $::env(START_DEF)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$inst getName] eq "scan_tie"} continue
    set used [expr {$used + [area_um2 $master $dbu]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set faults {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "starting utilization %.2f%%, target %.0f%% within %.0f point" $utilization $utilization_target $utilization_tolerance]
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    lappend faults [format "core aspect %.3f, target %.1f" $aspect $aspect_target]
}
puts [format "starting utilization %.2f%%, core %.2f x %.2f um, aspect %.3f" $utilization \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
verdict "utilization and outline" $faults

# PLACED DESIGN
set block [read_block $::env(DEF)]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($halo_um * $dbu)}]
set flush [expr {round($flush_um * $dbu)}]
set channel [expr {round($channel_um * $dbu)}]

proc find_macro {block master_name pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# MACRO ORIENTATIONS AND EDGES
set faults {}
set macro {}
foreach {key master pattern orientation} {
    s0lo fakeram_256x128 *u_sample_0_lo?u_macro MY
    s0hi fakeram_256x128 *u_sample_0_hi?u_macro R0
    s1lo fakeram_256x128 *u_sample_1_lo?u_macro MY
    s1hi fakeram_256x128 *u_sample_1_hi?u_macro R0
    e0   fakeram_256x128 *u_ext_0?u_macro       R180
    e1   fakeram_256x128 *u_ext_1?u_macro       MX
    w    fakeram7_64x256 *u_weight_store?u_macro R0
} {
    if {[catch {find_macro $block $master $pattern} inst]} {
        lappend faults "macro $key: $inst"
        continue
    }
    dict set macro $key $inst
    if {[$inst getOrient] ne $orientation} {
        lappend faults "macro [$inst getName] is [$inst getOrient], planned $orientation"
    }
}
if {[dict size $macro] == 7} {
    foreach key {s0lo s0hi s1lo s1hi} {
        set box [[dict get $macro $key] getBBox]
        if {[$box yMin] - [$core yMin] > $flush || [$box yMin] < [$core yMin]} {
            lappend faults "macro [[dict get $macro $key] getName] is not flush with the south edge"
        }
    }
    foreach key {e0 e1 w} {
        set box [[dict get $macro $key] getBBox]
        if {[$core yMax] - [$box yMax] > $flush || [$box yMax] > [$core yMax]} {
            lappend faults "macro [[dict get $macro $key] getName] is not flush with the north edge"
        }
    }
    set box [[dict get $macro e1] getBBox]
    if {[$core xMax] - [$box xMax] > $flush} {
        lappend faults "macro [[dict get $macro e1] getName] is not flush with the east edge"
    }
    foreach {west east} {s0lo s0hi s1lo s1hi e0 e1} {
        set gap [expr {[[[dict get $macro $east] getBBox] xMin] - [[[dict get $macro $west] getBBox] xMax]}]
        if {$gap != $channel} {
            lappend faults [format "channel between %s and %s is %.3f um, planned %.1f" $west $east \
                [expr {double($gap) / $dbu}] $channel_um]
        }
    }
    set clock_corner [expr {[[[dict get $macro s0lo] getBBox] xMin] - [$core xMin]}]
    if {$clock_corner < 5.4 * $dbu} {
        lappend faults "south-west clock corner is only [expr {double($clock_corner) / $dbu}] um wide"
    }
    set beside [expr {[[[dict get $macro e0] getBBox] xMin] - [[[dict get $macro w] getBBox] xMax]}]
    if {$beside < 0 || $beside > 2 * $halo} {
        lappend faults "weight store is not beside E0 on its west"
    }
}
verdict "macro orientations and edges" $faults

# KEEP-OUTS
# No row and no standard cell may come within the halo of a macro.
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            lappend faults "cell [$cell getName] enters the keep-out of [$inst getName]"
        }
    }
}
verdict "macro keep-outs" $faults

# PIN SIDES AND LAYERS
proc side_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set faults {}
set ext_bottom [[[dict get $macro e1] getBBox] yMin]
set first_sample [[[dict get $macro s0lo] getBBox] xMin]
set weight_west [[[dict get $macro w] getBBox] xMin]
set mouths {}
foreach {west east} {s0lo s0hi s1lo s1hi} {
    lappend mouths [list [[[dict get $macro $west] getBBox] xMax] [[[dict get $macro $east] getBBox] xMin]]
}
set tech [[ord::get_db] getTech]
set m7 [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [side_of $bterm $die]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $m7} {
                lappend faults "pin $name is on [[$pin_box getTechLayer] getName], above M7"
            }
        }
    }
    if {[regexp {^(clk|axi_clk|rst_n|axi_rst_n)$} $name]} {
        if {$side ne "south" || $x > $first_sample} {
            lappend faults "pin $name is not at the south-west corner"
        }
    } elseif {[string match fe_* $name]} {
        set in_mouth 0
        foreach mouth $mouths {
            if {$x >= [lindex $mouth 0] && $x <= [lindex $mouth 1]} {
                set in_mouth 1
            }
        }
        if {$side ne "south" || !$in_mouth} {
            lappend faults "pin $name is not on the south edge at a sample channel"
        }
    } elseif {[string match ext_* $name]} {
        if {$side ne "east" || $y > $ext_bottom} {
            lappend faults "pin $name is not on the east edge below the extrinsic SRAMs"
        }
    } elseif {[string match llr_* $name]} {
        if {$side ne "east" || $y > [$die yMin] + ([$die dy] / 4)} {
            lappend faults "pin $name is not on the east edge near the south-east corner"
        }
    } elseif {[regexp {^(s_axi_|irq$|scan_)} $name]} {
        if {$side ne "north" || $x > $weight_west} {
            lappend faults "pin $name is not on the west part of the north edge"
        }
    } else {
        lappend faults "pin $name belongs to no planned group"
    }
}
verdict "pin sides and layers" $faults

# ROUTING LAYERS
# Signals and clocks route up to M7 in every stage script, and the supply
# pins and top grid are on M8 and M9.
set faults {}
set settings 0
foreach script [glob -nocomplain flow/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\s*set_routing_layers .*$} $text] {
        foreach {match kind low high} [regexp -all -inline -- {-(signal|clock)\s+(M\d)-(M\d)} $line] {
            incr settings
            if {$high ne "M7"} {
                lappend faults "$script routes $kind nets up to $high"
            }
        }
    }
}
if {$settings == 0} {
    lappend faults "no set_routing_layers found in flow/*.tcl"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend faults "no $net_name net"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                dict set pin_layers [[$pin_box getTechLayer] getName] 1
            }
        }
    }
    if {[lsort [dict keys $pin_layers]] ne {M8 M9}} {
        lappend faults "$net_name pins are on [lsort [dict keys $pin_layers]], planned M8 and M9"
    }
    set wire_layers {}
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {![$wire_box isVia]} {
                dict set wire_layers [[$wire_box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $wire_layers $layer]} {
            lappend faults "$net_name has no $layer straps"
        }
    }
}
set file [open $::env(DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $line] {
            if {[[$tech findLayer $layer_name] getRoutingLevel] > $m7} {
                lappend faults "a signal net is routed on $layer_name: [string trim $line]"
            }
        }
    }
}
close $file
verdict "routing layers" $faults

# SCAN CHAINS
# Traces a net back through buffers, inverters and clock gates to the input
# port that drives it; "" for any other driver.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The instance or port whose output reaches the net through buffers and
# inverter pairs only. Repair may rebuffer a scan net with two inverters.
proc buffered_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [inverted_name "port [$bterm getName]" $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [inverted_name "inst [$driver getName]" $inversions]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc inverted_name {name inversions} {
    if {$inversions % 2} {
        return "$name (inverted)"
    }
    return $name
}

# The output ports that a net reaches through buffers and inverter pairs.
proc buffered_ports {net} {
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            lappend ports [inverted_name [$bterm getName] $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^INV} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $ports
}

set faults {}
set chains {}
set file [open $::env(CHAINS)]
set header [gets $file]
if {$header ne "chain\torder\tinstance"} {
    lappend faults "chain list header is '$header'"
}
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+)\t(\d+)\t(\S+)$} $line -> chain order name]} {
        lappend faults "chain list line not understood: '$line'"
        continue
    }
    dict lappend chains $chain [list $order $name]
}
close $file

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
    lappend faults "chains listed: [lsort -integer [dict keys $chains]], planned 0 to 7"
}
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    set entries [lsort -integer -index 0 [dict get $chains $chain]]
    set expected_clock [expr {$chain == 0 ? "axi_clk" : "clk"}]
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous "port scan_in\[$chain\]"
    set position 0
    foreach entry $entries {
        lassign $entry order name
        if {$order != $position} {
            lappend faults "chain $chain: order $order where $position was due"
        }
        incr position
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "chain $chain: $name is not in the design"
            continue
        }
        if {![dict exists $scan_flops $name]} {
            lappend faults "chain $chain: $name is not a scan flop"
            continue
        }
        dict incr scan_flops $name
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$clock ne $expected_clock} {
            lappend faults "chain $chain: $name is clocked from '$clock', not $expected_clock"
        }
        set feeds [buffered_source [[$inst findITerm SI] getNet]]
        if {$feeds ne $previous} {
            lappend faults "chain $chain: SI of $name comes from '$feeds', not $previous"
        }
        set previous "inst $name"
    }
    lappend lengths [llength $entries]
    if {![llength $entries]} continue
    set last [$block findInst [lindex $entries end 1]]
    if {$last ne "NULL"} {
        if {[source_port [[$last findITerm D] getNet]] in {rst_n axi_rst_n}} {
            lappend faults "chain $chain ends on synchronizer first stage [$last getName]"
        }
        if {"scan_out\[$chain\]" ni [buffered_ports [[$last findITerm QN] getNet]]} {
            lappend faults "chain $chain: QN of [$last getName] does not reach scan_out\[$chain\]"
        }
    }
}
dict for {name count} $scan_flops {
    if {$count != 1} {
        lappend faults "scan flop $name is in $count chains"
    }
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend faults "chains 1 to 7 are not balanced: $core_lengths"
}
puts "chain lengths: $lengths"
verdict "scan chains" $faults

# SPARE CELLS
# Groups are found by name (spare_GROUP_KIND_INDEX). Each must hold the full
# mix, stay clear of every excluded area, and tie its gate inputs to its own
# tie cells with the outputs open under M2 blockages. The count follows the
# other placed cells, and every free part of the standard-cell area must lie
# within three quarters of a pitch of a group, measured along each axis.
set faults {}
set mix {flop 2 inv 2 buf 1 nand2 2 nor2 2 and2 1 or2 1 ao22 1 oai21 1 xor2 1 tielo 1 tiehi 1}
set kind_cells {flop SDFHx1 inv INVx buf BUFx nand2 NAND2x nor2 NOR2x and2 AND2x or2 OR2x ao22 AO22x oai21 OAI21x
                xor2 XOR2x tielo TIELOx1 tiehi TIEHIx1}
set group_size [tcl::mathop::+ {*}[dict values $mix]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set groups {}
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set name [$inst getName]
    if {![string match spare_* $name]} {
        incr placed_cells
        continue
    }
    if {![regexp {^spare_(g\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index] || ![dict exists $mix $kind]} {
        lappend faults "$name is not named spare_GROUP_KIND_INDEX of a known kind"
        continue
    }
    if {![regexp "^[dict get $kind_cells $kind]\[12\]?_ASAP7_75t_\[RL\]\$" [$master getName]]} {
        lappend faults "$name is a [$master getName], not an RVT or LVT $kind at x1 or x2"
    }
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    dict lappend groups $group [list $kind $inst]
}

# MIX AND CENTRES
set centres {}
set spare_cells 0
dict for {group members} $groups {
    set counts {}
    set xs {}
    set ys {}
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr spare_cells
    }
    foreach {kind count} $mix {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} {
            lappend faults "group $group has $found $kind, planned $count"
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach cell_x $xs cell_y $ys {
        if {max(abs($cell_x - $x), abs($cell_y - $y)) > 10.0 * $dbu} {
            lappend faults "group $group spreads more than 10 um from its centre"
            break
        }
    }
    dict set centres $group [list $x $y]
}

# COUNT
set expected [expr {$placed_cells * $spare_share / $group_size}]
puts [format "spare cells: %d groups, %d cells, %.2f%% of %d other placed cells (%.1f groups at %.1f%%)" \
    [dict size $groups] $spare_cells [expr {100.0 * $spare_cells / max(1, $placed_cells)}] $placed_cells \
    $expected [expr {100 * $spare_share}]]
if {abs([dict size $groups] - $expected) > max(1.0, 0.25 * $expected)} {
    lappend faults [format "%d spare groups, %.1f planned within a quarter" [dict size $groups] $expected]
}

# EXCLUDED AREAS
# Macro halos and the floorplan's other placement blockages, the macros' pin
# sides to the escape depth, a strip in front of every signal pin and the
# bit-slice columns, each widened by a site.
set excluded {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend excluded [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set escape [expr {round($escape_um * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend excluded [list "the halo of [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
        [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set touches [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == $x0} { dict incr touches west }
        if {[$pin xMax] == $x1} { dict incr touches east }
        if {[$pin yMin] == $y0} { dict incr touches south }
        if {[$pin yMax] == $y1} { dict incr touches north }
    }
    switch [lindex [lsort -stride 2 -index 1 -integer -decreasing $touches] 0] {
        west  { set rect [list [expr {$x0 - $escape}] $y0 $x0 $y1] }
        east  { set rect [list $x1 $y0 [expr {$x1 + $escape}] $y1] }
        south { set rect [list $x0 [expr {$y0 - $escape}] $x1 $y0] }
        north { set rect [list $x0 $y1 $x1 [expr {$y1 + $escape}]] }
    }
    lappend excluded [list "the pin side of [$inst getName]" {*}$rect]
}
set port_depth [expr {round($port_depth_um * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    switch [side_of $bterm $die] {
        south { set rect [list [expr {$x - $port_depth / 2}] [$core yMin] [expr {$x + $port_depth / 2}] [expr {[$core yMin] + $port_depth}]] }
        north { set rect [list [expr {$x - $port_depth / 2}] [expr {[$core yMax] - $port_depth}] [expr {$x + $port_depth / 2}] [$core yMax]] }
        west  { set rect [list [$core xMin] [expr {$y - $port_depth / 2}] [expr {[$core xMin] + $port_depth}] [expr {$y + $port_depth / 2}]] }
        default { set rect [list [expr {[$core xMax] - $port_depth}] [expr {$y - $port_depth / 2}] [$core xMax] [expr {$y + $port_depth / 2}]] }
    }
    lappend excluded [list "the port edge at [$bterm getName]" {*}$rect]
}
set slot_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]
set slots {}
set table [open $::env(SLOTS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name x y
    lappend slots [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $table
set columns {}
foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot x y
    if {[llength $columns] && $x - [lindex $columns end 0] < $slot_width} {
        lassign [lindex $columns end] cx0 cy0 cx1 cy1
        lset columns end [list $cx0 [expr {min($cy0, $y)}] [expr {max($cx1, $x + $slot_width)}] [expr {max($cy1, $y + $row_height)}]]
    } else {
        lappend columns [list $x $y [expr {$x + $slot_width}] [expr {$y + $row_height}]]
    }
}
foreach column $columns {
    lassign $column x0 y0 x1 y1
    lappend excluded [list "a slice column" [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1]
}
proc excluded_by {x0 y0 x1 y1} {
    foreach area $::excluded {
        lassign $area what ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
            return $what
        }
    }
    return ""
}
dict for {group members} $groups {
    foreach member $members {
        set inst [lindex $member 1]
        set box [$inst getBBox]
        set what [excluded_by [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$what ne ""} {
            lappend faults "[$inst getName] enters $what"
        }
    }
}

# CONNECTIONS
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M2"} {
        dict set blocked "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
    }
}
# A layout after a functional ECO names the spares that it uses (USED_SPARES,
# the ECO's lists of bound and buffering spares). A used spare keeps its
# group's place but no longer has tied inputs and an open output: its pins
# must all be on nets, none of them a tie net of its group.
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
    foreach path $::env(USED_SPARES) {
        set file [open $path]
        foreach name [split [string trim [read $file]] \n] {
            if {$name ne ""} {
                dict set used_spares $name 1
            }
        }
        close $file
    }
}
set used_found 0
set open_outputs 0
dict for {group members} $groups {
    set tie_nets {}
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tielo tiehi}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set tie_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        if {[dict exists $used_spares $name]} {
            incr used_found
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net eq "NULL"} {
                    lappend faults "$name/$pin is used by the ECO but on no net"
                } elseif {[dict exists $tie_nets [$net getName]]} {
                    lappend faults "$name/$pin is used by the ECO but still on a tie of group $group"
                }
            }
            continue
        }
        if {$kind eq "flop"} {
            set clock [source_port [[$inst findITerm CLK] getNet]]
            if {$clock ni {clk axi_clk}} {
                lappend faults "$name is clocked from '$clock'"
            }
            if {[buffered_source [[$inst findITerm SE] getNet]] ne "port scan_en"} {
                lappend faults "SE of $name is not on scan_en"
            }
            set d_net [[$inst findITerm D] getNet]
            if {$d_net eq "NULL" || ![dict exists $tie_nets [$d_net getName]]} {
                lappend faults "D of $name is not on a tie of group $group"
            }
            continue
        }
        if {$kind in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL" || ![dict exists $tie_nets [[$iterm getNet] getName]]} {
                    lappend faults "$name/$pin is not on a tie of group $group"
                }
            } elseif {[$iterm isOutputSignal]} {
                incr open_outputs
                if {[$iterm getNet] ne "NULL"} {
                    lappend faults "$name/$pin is not open"
                }
                foreach shape [$iterm getGeometries] {
                    set rect [lindex $shape 1]
                    if {![dict exists $blocked "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"]} {
                        lappend faults "$name/$pin has a shape with no M2 blockage over it"
                        break
                    }
                }
            }
        }
    }
}

# SPACING AND COVER
# The fine regions are the middle half of each unit's registers in each
# axis. Every free point of the rows, sampled every 2.16 um on every eighth
# row, must have a group within three quarters of the local pitch along each
# axis. No two groups stand closer than half the fine pitch.
if {$expected >= 0.5} {
    set coarse_pitch [expr {max(double([$core dx]) / $coarse_columns, double([$core dy]) / $coarse_rows)}]
    set fine_pitch [expr {$coarse_pitch / 2}]
    set fine_boxes {}
    foreach pattern {u_sequencer.* u_regs.* u_axi* u_datapath.u_layer2.llr_*} {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} {
            lappend faults "no instance matches $pattern"
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set low [expr {int(0.25 * ([llength $xs] - 1))}]
        set high [expr {int(ceil(0.75 * ([llength $xs] - 1)))}]
        lappend fine_boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    }
    set step [expr {round(2.16 * $dbu)}]
    set worst_coarse 0
    set worst_fine 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {([$box yMin] - [$core yMin]) / $row_height % 8} continue
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set y [expr {[$box yMin] + $row_height / 2}]
            if {[excluded_by $x $y [expr {$x + 1}] [expr {$y + 1}]] ne ""} continue
            set fine 0
            foreach fine_box $fine_boxes {
                lassign $fine_box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set fine 1
                }
            }
            set nearest ""
            foreach {group centre} $centres {
                set distance [expr {max(abs($x - [lindex $centre 0]), abs($y - [lindex $centre 1]))}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set limit [expr {0.75 * ($fine ? $fine_pitch : $coarse_pitch)}]
            if {$fine} {
                set worst_fine [expr {max($worst_fine, $nearest eq "" ? 1e9 : $nearest)}]
            } else {
                set worst_coarse [expr {max($worst_coarse, $nearest eq "" ? 1e9 : $nearest)}]
            }
            if {$nearest eq "" || $nearest > $limit} {
                dict set holes [format "%.1f %.1f" [expr {round($x / $coarse_pitch)}] [expr {round($y / $coarse_pitch)}]] \
                    [format "no spare group within %.1f um of %.1f %.1f" [expr {$limit / $dbu}] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    if {[info exists holes]} {
        lappend faults {*}[dict values $holes]
    }
    set closest ""
    foreach {group centre} $centres {
        foreach {other other_centre} $centres {
            if {$other eq $group} continue
            set distance [expr {hypot([lindex $centre 0] - [lindex $other_centre 0], [lindex $centre 1] - [lindex $other_centre 1])}]
            if {$closest eq "" || $distance < $closest} {
                set closest $distance
            }
            if {$distance < $fine_pitch / 2 && $group < $other} {
                lappend faults [format "groups %s and %s are %.1f um apart" $group $other [expr {$distance / $dbu}]]
            }
        }
    }
    puts [format "spare cells: farthest free point %.1f um from a group (coarse pitch %.1f), %.1f um (fine pitch %.1f),\
        closest groups %.1f um apart, %d open outputs" [expr {$worst_coarse / $dbu}] [expr {$coarse_pitch / $dbu}] \
        [expr {$worst_fine / $dbu}] [expr {$fine_pitch / $dbu}] [expr {($closest eq "" ? 0 : $closest) / $dbu}] $open_outputs]
}
if {$used_found != [dict size $used_spares]} {
    lappend faults "[dict size $used_spares] spares listed as used by the ECO, $used_found found in the groups"
}
if {[dict size $used_spares]} {
    puts "spare cells: $used_found used by the ECO"
}
verdict "spare cells" $faults

} message]} {
    puts "FAIL check could not run: $message"
    exit 1
}

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
