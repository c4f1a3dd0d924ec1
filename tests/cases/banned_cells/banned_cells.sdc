create_clock -name core_clk -period 300 [get_ports clk]
set_input_delay 20 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 20 -clock core_clk [all_outputs]
