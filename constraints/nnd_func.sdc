# CLOCKS
# Each speed grade gives its periods in its sign-off configuration (mode vars),
# which the flow exports too.
foreach name {CLK_PERIOD_PS AXI_CLK_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        error "constraints: $name is not set by the level's configuration"
    }
}
set clk_period $::env(CLK_PERIOD_PS)
set axi_clk_period $::env(AXI_CLK_PERIOD_PS)

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk is divided from clk outside the block, and the integrator holds the two
# ports to within 20 ps of each other, so that offset is added on the crossing.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at the typical corner only, so their arcs
# and their setup and hold times carry twice the derate of the standard cells.
# A hold check takes the early derate, and only a longer hold time is
# pessimistic, so both derates of the checks stand above one.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# MODE
# Shift paths are timed in the shift mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_clk_outside [at_mean_arrival axi_clk]

# front end
set front_end_inputs [get_ports {fe_valid fe_sector_start fe_data[*]}]
set_input_delay {*}$clk_outside -max 320 $front_end_inputs
set_input_delay {*}$clk_outside -min 0 $front_end_inputs

# decoder
set decoder_inputs [get_ports {ext_valid ext_data[*]}]
set decoder_outputs [get_ports {ext_ready llr_valid llr_last llr_data[*]}]
set_input_delay {*}$clk_outside -max 410 $decoder_inputs
set_input_delay {*}$clk_outside -min 0 $decoder_inputs
set_output_delay {*}$clk_outside -max 410 $decoder_outputs
set_output_delay {*}$clk_outside -min 0 $decoder_outputs

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_clk_outside -max 900 $axi_inputs
set_input_delay {*}$axi_clk_outside -min 0 $axi_inputs
set_output_delay {*}$axi_clk_outside -max 900 $axi_outputs
set_output_delay {*}$axi_clk_outside -min 0 $axi_outputs

# scan, a fifth of the chain's period (chain 0 is on axi_clk)
set_input_delay {*}$axi_clk_outside -max [expr {0.2 * $axi_clk_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$axi_clk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_clk_outside -max [expr {0.2 * $axi_clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$axi_clk_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $core_scan_inputs
set_input_delay {*}$clk_outside -min 0 $core_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $core_scan_outputs
set_output_delay {*}$clk_outside -min 0 $core_scan_outputs

# RESETS
# The zero input delays only tie each reset port to its clock, so that its path
# counts as constrained. The bound below replaces the setup check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_clk_outside 0 [get_ports axi_rst_n]

# rst_n is asynchronous at the port and reaches only the first stage of its
# synchronizer, so the wire there is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer samples rst_n with no timed relation to clk, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous at the port and reaches the first stage of its
# synchronizer, so the wire there is bounded to one axi_clk period.
set_max_delay -ignore_clock_latency $axi_clk_period -from [get_ports axi_rst_n]
# The registers of bvalid, rvalid and irq take the reset's assertion straight
# from the port, so that these outputs are low from its first edge. An
# assertion inside a register's setup and hold window can leave it unresolved
# for part of a cycle while the master is in reset, and the register is low at
# the next edge either way. Their wires get the synchronizer's bound.
set response_registers [get_cells {u_axi_slave.s_axi_bvalid* u_axi_slave.s_axi_rvalid* u_axi_slave.irq*}]
set_max_delay -ignore_clock_latency $axi_clk_period -from [get_ports axi_rst_n] -to $response_registers
# Every register that samples axi_rst_n does so with no timed relation to
# axi_clk, so there is no hold check.
set_false_path -hold -from [get_ports axi_rst_n]
