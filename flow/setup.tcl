set top desna_fex
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir [file dirname [info script]]

set vt_tags {L R SL}
set macro_masters {fakeram_256x64 fakeram7_256x32}

proc read_kit {} {
    global platform vt_tags macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Both corners stay loaded, so that repair works on setup at SS and hold at FF. The macros have one view, used at both.
proc read_libraries {{corners {slow SS fast FF}}} {
    global lib_dir macro_masters
    define_corners {*}[dict keys $corners]
    foreach {corner kit_corner} $corners {
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Clock nets are estimated on M5, where most of their length routes. The platform's clock estimate is 51 ohm/um, M5 19.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc set_dont_use_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# EDITS ON A ROUTED DATABASE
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

# SLEW ON EXTRACTED WIRES
# repair_design reads a routed net's slew from the extracted wires but rebuilds the net with wire-load models
# (EST-0027), which carry no wire resistance. In the release run of record 019 it counted net9651 (59 loads over
# 45 x 31 um, driven by a BUFx10) among its misses at 344.6 ps against the kit's 320 ps, and inserted nothing. Each net
# with a load pin over the limit less the margin on the extracted wires is therefore split here: its loads are bisected
# along the longer side of their bounding box until each group has at most group_size loads and spans at most span_um,
# and each group of two loads or more gets a buffer at its centre. The driver then sees the groups' buffers in place of
# the loads and their local wires. The kit's max_transition is 320 ps on every standard cell pin. Returns the number of nets split.
proc bisect_loads {loads group_size span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $group_size && $width <= $span && $height <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $group_size $span] \
                [bisect_loads [lrange $sorted $half end] $group_size $span]]
}

proc split_slew_nets {margin {buffer_cell BUFx4_ASAP7_75t_L} {group_size 12} {span_um 20}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {320.0 * (100 - $margin) / 100}]
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    # The design limit only ever lowers the Liberty limits, so a large value leaves them in force again.
    set_max_transition 100000 [current_design]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[$net getFirstOutput] eq "NULL"} continue
        dict set nets [$net getName] $net
    }
    set split 0
    dict for {name net} $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set location [[$iterm getInst] getLocation]
            lappend loads [list $iterm [lindex $location 0] [lindex $location 1]]
        }
        if {[llength $loads] == 0} continue
        set groups [bisect_loads $loads $group_size [expr {$span_um * $dbu}]]
        set index 0
        foreach group $groups {
            # A buffer beside a single load would only add its delay: such a load stays on the driver's net.
            if {[llength $group] < 2} continue
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lappend pins [sta::find_pin [[lindex $load 0] getName]]
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            set x [expr {double($x) / [llength $group] / $dbu}]
            set y [expr {double($y) / [llength $group] / $dbu}]
            # The buffer and its net take different stems: insert_buffer numbers both alike, and a net named as an
            # instance can't be written to Verilog or SPEF.
            insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location [list $x $y] \
                -buffer_name slew_split -net_name slew_split_net
            incr index
        }
        if {$index == 0} {
            utl::info FLW 112 "Net $name: no group of two loads, left to repair_design"
            continue
        }
        utl::info FLW 110 "Net $name: $index buffers, each for a group of 2 to $group_size loads"
        incr split
    }
    utl::info FLW 111 "$split nets split for slew on the extracted wires"
    return $split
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

# DETAILED ROUTE WITH RELEASE
# On a routed database the router can stop with DRT-1231 on a pin whose net it was not asked to touch (two lane flops'
# D pins in record 013). The wires of every such pin's net are removed and the route runs again, at most three times.
# The pins are taken from the router's messages, captured as they are printed, because the error carries only its
# code and the log file is written later.
proc detailed_route_releasing {drc_report} {
    set attempt 1
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report \
            -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt == 3} {
            error $message
        }
        set pins {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
            lappend pins $pin
        }
        set block [ord::get_db_block]
        set released 0
        foreach pin [lsort -unique $pins] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, which the database does not hold"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr released
            }
        }
        if {!$released} {
            error "DRT-1231 stopped the route, and no routed net of a named pin was found to release"
        }
        utl::warn FLW 72 "Route attempt $attempt stopped on DRT-1231, $released nets released"

        # The router keeps its own copy of the design between calls in one session and patches it, so the next
        # attempt would start from the stopped one's nets. pin_access reads the copy afresh from the database.
        pin_access
        incr attempt
    }
}

# The router's own count after a route, and the report that lists its markers, for the route check of make signoff.
proc write_route_violations {path drc_report} {
    set file [open $path w]
    puts $file "violations [drt::detailed_route_num_drvs] report $drc_report"
    close $file
}

# Timing stages read the flow's SDC, in which scan_en is free. A constraint that names nothing stops the flow.
proc read_flow_sdc {{sdc_file ""}} {
    if {$sdc_file eq ""} {
        set sdc_file $::env(FLOW_SDC)
    }
    tee -variable sdc_log "read_sdc $sdc_file"
    if {[regexp -line {^.*not found.*$} $sdc_log line]} {
        utl::error FLW 90 "The SDC names a missing object: $line"
    }
}

# Once the tree is built, port delays count from each clock's mean arrival at its registers. The SDC is read again after
# the parasitics, which set those arrivals.
proc read_tree_sdc {{sdc_file ""}} {
    set ::clock_tree_built 1
    read_flow_sdc $sdc_file
}

proc load_timing {} {
    global platform
    source $platform/liberty_suppressions.tcl
    read_libraries
    read_flow_sdc
    set_parasitics
    set_dont_use_cells
}

# Every endpoint must be constrained.
proc check_constrained {} {
    tee -variable check_log "check_setup -verbose -unconstrained_endpoints"
    if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $check_log -> verb count]} {
        utl::error FLW 91 "$count endpoints are unconstrained"
    }
}

# CROSSING BUS
# Bits come in pairs, an M4 pin and an M6 pin, every 0.192 um (four M4 tracks, three M6 tracks), so the band is
# 256 x 0.192 um tall, centred between the macro rows.
set bus_pitch 0.192
set bus_width 512

proc bus_band {} {
    global bus_pitch bus_width
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {[ord::dbu_to_microns [expr {[$core yMin] + [$core yMax]}]] / 2.0}]
    set half [expr {$bus_width / 2 * $bus_pitch / 2.0}]
    return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}
