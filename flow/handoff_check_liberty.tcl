set corner $::env(CORNER)
set top $::env(TOP)
set lib $::env(HANDOFF_LIB)
set faults 0
proc verdict {passed message} {
    upvar #0 faults faults
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr faults
    }
}

# PINS
read_liberty $lib
set ports [open $::env(HANDOFF_PORTS)]
set port_list [lsort [split [string trim [read $ports]] \n]]
close $ports

set pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
        lappend pins "[get_name $pin] [get_property $pin direction]"
    }
}
if {[lsort $pins] eq $port_list} {
    verdict 1 "liberty: [llength $pins] pins in [file tail $lib] equal the netlist's ports"
} else {
    verdict 0 "liberty: [llength $pins] pins in [file tail $lib] differ from the [llength $port_list] ports of the netlist"
}

# WRAPPER
# The block sits in a small top between registers of the kit, as the chip
# will use it: one register launches into an input and one captures from an
# output in each clock domain.
set register DFFHQNx1_ASAP7_75t_L
set arcs {
    clk     input  fe_valid
    axi_clk input  s_axi_awvalid
    clk     output llr_valid
    axi_clk output s_axi_bvalid
}
set wrapper $::env(HANDOFF_WORK)/handoff_top_$corner.v
set file [open $wrapper w]
puts $file "module handoff_top (clk, axi_clk);"
puts $file "  input clk, axi_clk;"
set connections {.clk(clk), .axi_clk(axi_clk)}
foreach {clock direction name} $arcs {
    puts $file "  wire $name;"
    if {$direction eq "input"} {
        puts $file "  $register r_$name (.CLK($clock), .QN($name));"
    } else {
        puts $file "  $register r_$name (.CLK($clock), .D($name));"
    }
    append connections ", .$name\($name\)"
}
puts $file "  $top u_block ($connections);"
puts $file "endmodule"
close $file

foreach lef [concat $::env(LEF_TECH) $::env(LEF_CELLS)] {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
read_liberty [lsearch -inline $::env(LIB_[string toupper $corner]) *SEQ_LVT*]
read_verilog $wrapper
link_design handoff_top

# FLOORPLAN
# A die 20 um larger than the block on every side. Each register stands just
# outside the block's edge next to its pin, and the clock ports on the die's
# south edge below the block's clock pins.
set margin 20
set block_master [[ord::get_db] findMaster $top]
set width [expr {[$block_master getWidth] / 1000.0}]
set height [expr {[$block_master getHeight] / 1000.0}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

set block [ord::get_db_block]
set instance [$block findInst u_block]
proc pin_center {name} {
    upvar instance instance
    set box [[$instance findITerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set gap 3
foreach {clock direction name} $arcs {
    lassign [pin_center $name] x y
    if {$y < $margin + 1} {
        set y [expr {$margin - $gap}]
    } elseif {$y > $margin + $height - 1} {
        set y [expr {$margin + $height + $gap}]
    } elseif {$x < $margin + 1} {
        set x [expr {$margin - $gap}]
    } else {
        set x [expr {$margin + $width + $gap}]
    }
    place_inst -name r_$name -location [list $x $y] -status PLACED
}
foreach clock {clk axi_clk} {
    lassign [pin_center $clock] x y
    place_pin -pin_name $clock -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
}

# TIMING
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
create_clock -name axi_clk -period $::env(AXI_CLK_PERIOD_PS) [get_ports axi_clk]
set_propagated_clock [all_clocks]

# Each arc must be found and constrained through the view: an input path ends
# at the block's pin, which only a setup arc of the view makes an endpoint,
# and an output path starts at the block's pin, which only a clock-to-output
# arc of the view makes a startpoint.
proc arrival_at {path_end pin} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    return ""
}
foreach {clock direction name} $arcs {
    if {$direction eq "input"} {
        set ends [find_timing_paths -to [get_pins u_block/$name] -path_delay max]
        set found [expr {[llength $ends] == 1}]
        if {$found} {
            set start [get_full_name [get_property [lindex $ends 0] startpoint]]
            set found [expr {$start eq "r_$name/QN"}]
        }
        if {$found} {
            verdict 1 [format "liberty %s: setup from r_%s into %s (%s), slack %.1f ps" \
                $corner $name $name $clock [get_property [lindex $ends 0] slack]]
        } else {
            verdict 0 "liberty $corner: no timed setup path from r_$name into $name ($clock)"
        }
        continue
    }
    set figures {}
    foreach delay {max min} {
        set ends [find_timing_paths -through [get_pins u_block/$name] -to [get_pins r_$name/D] -path_delay $delay]
        if {[llength $ends] != 1} {
            break
        }
        set end [lindex $ends 0]
        if {[get_full_name [get_property $end startpoint]] ne "u_block/$name"} {
            break
        }
        lappend figures [arrival_at $end u_block/$name] [get_property $end slack]
    }
    if {[llength $figures] == 4} {
        lassign $figures late setup early hold
        verdict 1 [format "liberty %s: %s to %s %.1f ps late and %.1f early, into r_%s with setup slack %.1f and hold %.1f ps" \
            $corner $clock $name $late $early $name $setup $hold]
        if {$name eq "llr_valid"} {
            set file [open $::env(HANDOFF_WORK)/clock_to_output.txt a]
            puts $file [format "%s %.1f %.1f" $corner $late $early]
            close $file
        }
    } else {
        verdict 0 "liberty $corner: no timed path from $clock through $name into r_$name"
    }
}

if {$faults} {
    error "liberty check: [file tail $lib] failed"
}
