# The clock gate of one sample store takes 150 ps, so its SRAM's clock comes
# after the registers that write into it.
set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_sample_0_lo.u_macro/clk]] \
    -filter "direction == output"]]
foreach corner {slow fast} {
    set_assigned_delay -cell -scene $corner -from [get_pins -of_objects $gate -filter "direction == input && name == CLK"] \
        -to [get_pins -of_objects $gate -filter "direction == output"] 150
}
