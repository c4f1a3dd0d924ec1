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

# Each net's pins and their cells' places and masters, to find the nets that an edit touched.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Cells that kept their place and master are locked, so that detailed placement moves only the new and changed ones.
proc legalize_changed {unchanged} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $unchanged $name] && [dict get $unchanged $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc placed_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}
