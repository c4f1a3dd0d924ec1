# CLOCKS
# Scan shift runs every clock at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name disp_clk -period 10000 [get_ports disp_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test mode is on.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: both resets are held deasserted. Test mode passes them straight to the internal resets, which act only on
# the functional inputs that shifting does not use.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their delays get 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set disp_outside [at_mean_arrival disp_clk]
set apb_outside [at_mean_arrival apb_clk]

# SCAN PORTS
# Chains 0 to 12 shift on core_clk, 13 and 14 on disp_clk and 15 on apb_clk. Every port has 4 ns outside in shift.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$disp_outside -max 4000 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$disp_outside -min 0 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$disp_outside -max 4000 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$disp_outside -min 0 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS, core_clk
set core_inputs [get_ports {row_valid row_data[*] mv_valid mv_data[*] pix_ready}]
set core_outputs [get_ports {row_ready mv_ready pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CROSSING BUS, disp_clk
set_input_delay {*}$disp_outside -max 4000 [get_ports {xbus_in[*]}]
set_input_delay {*}$disp_outside -min 0 [get_ports {xbus_in[*]}]
set_output_delay {*}$disp_outside -max 4000 [get_ports {xbus_out[*]}]
set_output_delay {*}$disp_outside -min 0 [get_ports {xbus_out[*]}]

# APB, apb_clk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CROSSINGS BETWEEN apb_clk AND core_clk
# The two clocks are asynchronous. Every crossing ends in a synchroniser or is held still under a synchronised
# handshake, so each path gets a bounded delay in place of a clock relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous crossings: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
