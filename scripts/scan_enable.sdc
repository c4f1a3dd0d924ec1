# SCAN ENABLE IN SHIFT
# Read by the project's clock report after the shift constraints and the parasitics, and by no sign-off mode. Sign-off
# holds scan_en at 1 in shift, because its crossing check wants every path between core_clk and apb_clk bounded by the
# 1 ns set_max_delay, and an enable that reaches both domains with a 4 ns tester budget can't meet that bound.
# scan_en changes with 4 ns outside in the 10 ns shift cycle, like every scan port, against each clock it reaches.
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports scan_en]

# Each register is timed against its own clock's edge of the enable. The other clock's edge of the same enable would
# fall under the bound between the two clocks, so those pairs are cut at the input of the port's buffer.
set scan_enable_pins [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set_false_path -from [get_clocks core_clk] -through $scan_enable_pins -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -through $scan_enable_pins -to [get_clocks core_clk]
