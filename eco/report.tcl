source [file join [file dirname [info script]] setup.tcl]

load_eco_stage 6_final
source $platform/liberty_suppressions.tcl
read_libraries

# CONSTRAINTS AND PARASITICS
# The mode's SDC is read before and after the SPEF, since its port delays count from the clock arrivals.
set mode $::env(MODE)
set mode_sdc constraints/desna_fex.$mode.sdc
read_flow_sdc $mode_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/6_final.spef
}
set_propagated_clock [all_clocks]
read_tree_sdc $mode_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/6_final.spef
}

# TIMING
set report [open $eco_build/reports/6_timing_$mode.txt w]
puts $report "TIMING ON THE ECO LAYOUT, MODE $mode, UPDATED KIT, EXTRACTED PARASITICS"
puts $report [timing_summary "final"]
foreach {check corner} {max slow min fast} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    foreach clock {core_clk disp_clk apb_clk} {
        set paths [find_timing_paths -path_delay $check -corner $corner -path_group $clock -group_path_count 1]
        if {![llength $paths]} {
            puts $report [format "%-6s %-5s %-10s no path" $name $corner $clock]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-6s %-5s %-10s %8.1f ps  %s" $name $corner $clock [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts $report ""
close $report
report_check_types -max_slew -max_capacitance -violators >> $eco_build/reports/6_timing_$mode.txt
foreach {check corner} {max slow min fast} {
    report_checks -path_delay $check -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $eco_build/reports/6_timing_$mode.txt
}

# HAND-OFF CONSTRAINTS
write_sdc $eco_build/6_final.$mode.sdc
