# expect: scan_en setup slack
# with: --scan-enable tests/cases/clocks/scan_enable_late.sdc
# The enable arrives at the end of the shift cycle, so no register can take it in time.
set_input_delay {*}[at_mean_arrival core_clk] -max 10000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -max 10000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports scan_en]
set scan_enable_pins [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set_false_path -from [get_clocks core_clk] -through $scan_enable_pins -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -through $scan_enable_pins -to [get_clocks core_clk]
