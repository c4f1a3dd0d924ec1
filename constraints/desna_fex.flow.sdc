source [file join [file dirname [info script]] desna_fex.func.sdc]

# FLOW MODE
# The flow leaves scan_en free, so that shift paths behind the clock gates are timed and get hold repair. Sign-off holds
# it at 0 in func and at 1 in shift.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test, where every clock runs at 10 ns, so its paths get ten core cycles here. No sign-off mode
# times the enable itself, because both hold it by case analysis, so these cycles are the only bound on its tree.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
# The bound between core_clk and apb_clk would take precedence over those cycles on the way to the APB registers, so
# scan_en gets the same ten cycles there as a bound of its own.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks apb_clk]

# The flow's timer starts no path at an input without a delay, so the resets take one on their own clock here. Their
# set_max_delay then bounds them as at sign-off.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
