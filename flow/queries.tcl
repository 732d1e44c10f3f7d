# SCAN TWINS
# SDFH and SDFL have only QN, like DFFHQN and DFFLQN, so a plain flop maps to
# the scan flop of its own edge, drive and Vt without inverting anything.
proc scan_twin {master} {
    if {![regexp {^DFF(H|L)QNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> edge drive vt]} {
        return ""
    }
    return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
}

# MACROS
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# PIN MAP
# Rows of the pin map as dicts keyed by the header of their kind, pin or strap.
proc read_pin_map {path} {
    set rows {}
    set headers {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "kind"} {
            set kind_header [lrange $fields 1 end]
            continue
        }
        set row [dict create kind [lindex $fields 0]]
        foreach key $kind_header value [lrange $fields 1 end] {
            if {$key eq "" || $value eq ""} {
                close $file
                error "pin map: short or long row: $line"
            }
            dict set row $key $value
        }
        lappend rows $row
    }
    close $file
    return $rows
}

proc pin_map_straps {rows net layer} {
    foreach row $rows {
        if {[dict get $row kind] eq "strap" && [dict get $row net] eq $net && [dict get $row layer] eq $layer} {
            return $row
        }
    }
    error "pin map: no $layer strap of $net"
}
