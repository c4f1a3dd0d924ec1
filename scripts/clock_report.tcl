set platform $::env(CHECK_KIT)
set corner $::env(CHECK_CORNER)
set output [open $::env(CHECK_OUTPUT) w]

read_db $::env(CHECK_DATABASE)

# LIBRARIES
# The macros have one view, used at every corner.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS
# A clock-path slew limit is noted as the SDC sets it, because the timer keeps no list of them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        lassign $words value objects
        set clocks {}
        foreach object $objects {
            if {[string match *_p_Clock $object]} {
                lappend clocks [get_name $object]
            } else {
                set clocks *
                break
            }
        }
        if {![llength $clocks]} {
            set clocks *
        }
        lappend ::clock_path_limits [list $value $clocks]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift the enable is freed here. The clock
# path through the gate is the same cell arc either way, so the arrivals are those of shift mode.
if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# A routed database is extracted, and one that is only placed gets the placement estimate.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(CHECK_OUTPUT).spef
    write_spef $spef
    read_spef $spef
    puts $output "parasitics extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts $output "parasitics placement"
}

# CLOCK TREES
# Each clock port's tree is walked through buffers, inverters and clock gates down to the flop and macro clock pins.
# A sink is gated when a clock gate lies between it and the port, and inverted after an odd number of inverters.
proc walk_tree {port} {
    set block [ord::get_db_block]
    set tree [dict create cells 0 fanout 0 pins {} sinks {} gated {} inverted {} macros {} other {}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $tree
    }
    # Each queue entry holds the net, the clock gate above it (empty where none) and the inversion so far.
    set queue [list [list [$bterm getNet] {} 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gate inverted
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            dict lappend tree pins $name/$pin
            if {[[$inst getMaster] isBlock]} {
                dict lappend tree macros $name
                if {$inverted} {
                    dict set tree inverted $name 1
                }
            } elseif {[string match SDF* $master] && $pin eq "CLK"} {
                dict lappend tree sinks $name
                if {$gate ne ""} {
                    dict set tree gated $name $gate
                }
                if {$inverted} {
                    dict set tree inverted $name 1
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master -> kind] && $pin in {A CLK}} {
                dict incr tree cells
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        dict lappend tree pins $name/[[$term getMTerm] getName]
                        lappend queue [list [$term getNet] [expr {$kind eq "ICG" ? $name : $gate}] \
                            [expr {$inverted ^ ($kind in {INV CKINV})}]]
                    }
                }
            } else {
                dict lappend tree other $name/$pin
            }
        }
        dict set tree fanout [expr {max([dict get $tree fanout], $loads)}]
    }
    return $tree
}

# Early, late and midway arrival of the rising edge, or nothing where no clock arrives.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
        return {}
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# PORT REGISTERS
# Flops that an input port reaches at one of the given pins through logic alone, or that drive an output port through
# logic alone. Clocks, resets and the test controls are static or asynchronous, so they are not port paths.
proc port_registers {ports pins} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        if {![regexp $ports [$bterm getName]]} continue
        if {[regexp {^(core_clk|disp_clk|apb_clk|core_rst_n|apb_rst_n|scan_en|test_mode)$} [$bterm getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {[dict exists $seen f[$net getId]]} continue
        dict set seen f[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match SDF* [$master getName]]} {
                if {[[$iterm getMTerm] getName] in $pins} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend forward [$term getNet]
                }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {[dict exists $seen b[$net getId]]} continue
        dict set seen b[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match SDF* [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend backward [$term getNet]
                }
            }
        }
    }
    return $found
}

# In shift the flops take SI, and every port is timed. In func they take D, and scan_out still has its budget.
# The functional ports alone must reach no gated flop.
if {$::env(CHECK_MODE) eq "shift"} {
    set port_registers [port_registers {.} {SI}]
    set functional_registers [dict create]
} else {
    set port_registers [port_registers {.} {D}]
    set functional_registers [port_registers {^(?!scan_)} {D}]
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]
    set tree [walk_tree $port]
    set sinks [dict get $tree sinks]
    puts $output [format "clock %s port %s sinks %d cells %d fanout %d macros %d gated %d inverted %d other %d" \
        $name $port [llength $sinks] [dict get $tree cells] [dict get $tree fanout] [llength [dict get $tree macros]] \
        [dict size [dict get $tree gated]] [dict size [dict get $tree inverted]] [llength [dict get $tree other]]]
    foreach item [lrange [dict get $tree other] 0 4] {
        puts $output "unexpected $name $item"
    }
    if {![llength $sinks]} continue

    # Insertion delay and skew over the flops, from the late arrival of the rising edge. Macros are listed apart.
    set lates {}
    set middles {}
    set unclocked {}
    foreach sink $sinks {
        set arrival [latency [get_pins $sink/CLK]]
        if {![llength $arrival]} {
            lappend unclocked $sink
            continue
        }
        lassign $arrival early late middle
        lappend lates $late
        dict set middles $sink $middle
    }
    set macro_lates {}
    foreach macro [dict get $tree macros] {
        set arrival [latency [get_pins $macro/clk]]
        if {![llength $arrival]} {
            lappend unclocked $macro
            continue
        }
        lappend macro_lates [lindex $arrival 1]
    }
    foreach item [lrange $unclocked 0 4] {
        puts $output "unclocked $name $item"
    }
    if {![llength $lates]} {
        puts $output "insertion $name unclocked [llength $unclocked]"
        continue
    }

    set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
    set lates [lsort -real $lates]
    puts $output [format "insertion %s min %.1f mean %.1f max %.1f skew %.1f unclocked %d" $name [lindex $lates 0] \
        [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [lindex $lates end] \
        [expr {[lindex $lates end] - [lindex $lates 0]}] [llength $unclocked]]
    if {[llength $macro_lates]} {
        set macro_lates [lsort -real $macro_lates]
        puts $output [format "macros %s min %.1f max %.1f" $name [lindex $macro_lates 0] [lindex $macro_lates end]]
    }

    # Where the skew comes from: the late arrival over the flops of each branch, one branch for each clock gate and
    # one for the flops that no gate is above. The gate's own clock pin is the branch's root.
    set branches [dict create]
    foreach sink $sinks {
        if {![dict exists $middles $sink]} continue
        set gate [expr {[dict exists $tree gated $sink] ? [dict get $tree gated $sink] : "ungated"}]
        dict lappend branches $gate [lindex [latency [get_pins $sink/CLK]] 1]
    }
    foreach gate [lsort [dict keys $branches]] {
        set values [lsort -real [dict get $branches $gate]]
        set root [expr {$gate eq "ungated" ? "-" : [format %.1f [lindex [latency [get_pins $gate/CLK]] 1]]}]
        puts $output [format "branch %s %s root %s sinks %d min %.1f max %.1f spread %.1f" $name $gate $root \
            [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }

    # Port registers against the clock's mean arrival, from the middle of early and late.
    set offsets {}
    set gated {}
    foreach sink $sinks {
        if {[dict exists $port_registers $sink] && [dict exists $middles $sink]} {
            lappend offsets [list [expr {[dict get $middles $sink] - $mean}] $sink]
        }
        if {[dict exists $functional_registers $sink] && [dict exists $tree gated $sink]} {
            lappend gated $sink
        }
    }
    if {[llength $offsets]} {
        set offsets [lsort -real -index 0 $offsets]
        lassign [lindex $offsets 0] low low_name
        lassign [lindex $offsets end] high high_name
        puts $output [format "ports %s registers %d mean %.1f below %.1f %s above %.1f %s gated %d" $name \
            [llength $offsets] $mean $low $low_name $high $high_name [llength $gated]]
    }
    foreach sink [lrange $gated 0 4] {
        puts $output "gated_port $name $sink"
    }

    # Slew at every pin of the tree, against the tightest clock-path limit of the SDC.
    set limit ""
    foreach entry $::clock_path_limits {
        lassign $entry value clocks
        if {($clocks eq "*" || $name in $clocks) && ($limit eq "" || $value < $limit)} {
            set limit $value
        }
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin_name [dict get $tree pins] {
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [list $slew $pin_name]
        }
    }
    puts $output [format "slew %s pins %d worst %.1f %s limit %s over %d" $name [llength [dict get $tree pins]] \
        $worst $worst_pin [expr {$limit eq "" ? "none" : $limit}] [llength $over]]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
        puts $output [format "slew_over %s %.1f %s" $name {*}$item]
    }
}

# SCAN ENABLE
# In shift, scan_en is timed on the extracted layout against each clock it reaches, by the constraints named in
# CHECK_SCAN_ENABLE.
if {$::env(CHECK_MODE) eq "shift"} {
    read_sdc $::env(CHECK_SCAN_ENABLE)
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set line "scan_enable $name"
        foreach side {max min} word {setup hold} {
            set paths [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $side -group_path_count 1]
            if {![llength $paths]} {
                append line " $word none -"
            } else {
                set path [lindex $paths 0]
                append line [format " %s %.1f %s" $word [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        puts $output $line
    }
}

puts $output "done"
close $output
