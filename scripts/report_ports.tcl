# INPUTS
# DEF is the routed design. Prints, for each interface, the worst setup slack
# of its port paths at the slow corner and the worst hold slack at the fast
# one, in ps.
foreach name {DEF LEF_TECH LEF_CELLS LEF_MACROS LIB_SS LIB_FF SDC_FILE PLATFORM} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
if {[catch {
    source flow/corners.tcl
    read_def $::env(DEF)
    set spef [file join [file dirname $::env(DEF)] reports ports.spef]
    file mkdir [file dirname $spef]
    source flow/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} message]} {
    puts "FAIL report could not run: $message"
    exit 1
}

# INTERFACES
set interfaces {
    fe_in      {inputs  {fe_*}}
    ext_in     {inputs  {ext_valid ext_data*}}
    ext_out    {outputs {ext_ready}}
    llr_out    {outputs {llr_*}}
    axi_in     {inputs  {s_axi_*}}
    axi_out    {outputs {s_axi_* irq}}
}

proc worst_slack {direction patterns corner kind} {
    if {$direction eq "inputs"} {
        set ports [filter_ports [all_inputs -no_clocks] $patterns]
        set paths [find_timing_paths -from $ports -corner $corner -path_delay $kind -group_path_count 1]
    } else {
        set ports [filter_ports [all_outputs] $patterns]
        set paths [find_timing_paths -to $ports -corner $corner -path_delay $kind -group_path_count 1]
    }
    if {![llength $ports]} {
        error "no port matches $patterns"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no constrained path through $patterns"
    }
    return [list $worst [llength $ports]]
}

proc filter_ports {ports patterns} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend kept $port
                break
            }
        }
    }
    return $kept
}

# REPORT
puts [format "%-9s %6s %12s %12s" interface ports "setup slow" "hold fast"]
foreach {name spec} $interfaces {
    lassign $spec direction patterns
    if {[catch {
        lassign [worst_slack $direction $patterns slow max] setup count
        lassign [worst_slack $direction $patterns fast min] hold count
    } message]} {
        puts "FAIL $name: $message"
        exit 1
    }
    puts [format "%-9s %6d %12.1f %12.1f" $name $count $setup $hold]
}
