source [file join [file dirname [info script]] .. flow setup.tcl]

load_stage 6_final
source $platform/liberty_suppressions.tcl
read_libraries

# CONSTRAINTS AND PARASITICS
# Read as the final timing report reads them: the SDC once before the SPEF and once after.
set mode $::env(MODE)
set mode_sdc constraints/desna_fex.$mode.sdc
read_flow_sdc $mode_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}
set_propagated_clock [all_clocks]
read_tree_sdc $mode_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# WORST PATH TO EVERY ENDPOINT
set output [open $::env(PATH_OUTPUT) w]
foreach {check corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        puts $output [format "%s %s %s %s %.1f %s %s" $mode $check \
            [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts $output "done"
close $output
