# fe_valid's -max input delay comes 10 ps later than in the generated file.
/^[^ ]/ { is_max_input = ($1 == "set_input_delay" && / -max /); value = $2 }
is_max_input && /[{ ]fe_valid[ }]/ { shifted = value + 10 }
{ print }
END { printf "set_input_delay %.3f -clock [get_clocks {clk}] -max -add_delay [get_ports {fe_valid}]\n", shifted }
