# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails. M5 and M6 form a 4.32 um mesh, the pitch of 16
# rows, with VDD and VSS straps interleaved. M8 and M9 carry the block pins.
# M6 and M8 run the same way, so the top grid lands on the M5 straps, through
# M6 and M7, where they cross.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 2.0 -pitch 4.32 -offset 1.08

# The M8 and M9 straps are the block's supply pins, so they come from the pin
# map. The grid lays VSS first and VDD beside it, and offsets count from the
# core origin.
set pin_map [read_pin_map $::env(PIN_MAP)]
foreach layer {M8 M9} {
    set first [pin_map_straps $pin_map VSS $layer]
    set second [pin_map_straps $pin_map VDD $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $first width] -pitch [dict get $first pitch] \
        -offset [format %.3f [expr {[dict get $first offset] - $core_left}]] \
        -spacing [format %.3f [expr {[dict get $second offset] - [dict get $first offset] - [dict get $first width]}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M5 are widened to the spacing of the V6 and V8 rules,
# which the default arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins are M4 stripes across the whole macro, and the core
# mesh stops at the macro. Denser M5 straps over each macro land on every
# stripe and carry the current up to the top grid where they cross it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
