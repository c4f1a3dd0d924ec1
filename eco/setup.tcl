source [file join [file dirname [info script]] .. flow setup.tcl]

# UPDATED KIT
# Liberty and layer RC come from the updated kit. The database keeps the cell abstracts it was built with, which are
# the kit's own apart from the banned cells.
set kit_dir $::env(KIT_DIR)
set platform $kit_dir
set lib_dir $kit_dir/lib/NLDM
set installed_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports

proc load_eco_stage {name} {
    global eco_build
    read_db $eco_build/$name.odb
}

proc save_eco_stage {name} {
    global eco_build
    write_db $eco_build/$name.odb
}

# Repair keeps to the flow's cells and leaves SLVT out, so that the ECO adds nothing at the threshold that the
# update restricts. The banned cells are missing from the updated Liberty.
proc set_eco_dont_use {} {
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use *_ASAP7_75t_SL
}

proc load_eco_timing {spef} {
    global platform
    source $platform/liberty_suppressions.tcl
    read_libraries
    read_flow_sdc
    set_parasitics
    set_eco_dont_use
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_tree_sdc
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Setup at SS, hold at FF, and the slew and capacitance misses, one line each.
proc timing_summary {title} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    return [format "%-28s setup %8.1f ps (TNS %9.1f)  hold %8.1f ps (TNS %9.1f)  slew %d  cap %d" $title \
        $setup $setup_tns $hold $hold_tns [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# net_signatures, changed_nets, legalize_changed and placed_masters are the flow's (flow/setup.tcl).
