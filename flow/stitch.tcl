# The clock port that reaches a clock pin, through clock gates, buffers and inverters. With gated_name, the variable of
# that name is set to 1 if a clock gate lies on the way and to 0 if not.
proc clock_port {iterm {gated_name ""}} {
    if {$gated_name ne ""} {
        upvar 1 $gated_name gated
    }
    set gated 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The RTL ties scan_out low. Once a port leaves its net, the tie cell and any buffer that now drives nothing go too.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        set next "NULL"
        if {[regexp {^BUF} $master_name]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![regexp {^TIE} $master_name]} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# SCAN STITCHING
# Flops are grouped by clock port and each group is cut into chains by location: the flops are sorted west to east and
# cut into strips of equal count, one strip a chain. In its strip a chain runs north up the western half and back
# south down the eastern half, so that both ends lie near the scan ports on the south edge. SDFH gives only QN, so
# every flop inverts the shifted data.
#
# A chain's first and last flops are port registers, so both come from ungated branches of the clock, which the tree
# keeps within the port window around the clock's mean arrival; a flop deep in a gated branch missed it by 1 ps (run
# 010). Before the strips are cut, each strip's two ends are taken from the ungated flops: these are sorted west to
# east and cut into as many strips, and the two southernmost flops of each end a chain. No synchroniser flop ends a
# chain, since a synchroniser's first stage would then reach a port.
proc stitch_chains {plan definition} {
    set block [ord::get_db_block]

    set groups [dict create]
    set free_groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port [$inst findITerm CLK] gated]
        if {![dict exists $plan $port]} {
            utl::error FLW 40 "Scan flop [$inst getName] is clocked from '$port', which has no chains"
        }
        lassign [$inst getLocation] x y
        if {!$gated && ![string match *meta_q* [$inst getName]] && ![string match *sync_q* [$inst getName]]} {
            dict lappend free_groups $port [list $x $y $inst]
        } else {
            dict lappend groups $port [list $x $y $inst]
        }
    }

    set chain 0
    set records {}
    dict for {port count} $plan {
        # Chain ends from the ungated flops; those left over join the rest.
        set free [expr {[dict exists $free_groups $port] ? [lsort -integer -index 0 [dict get $free_groups $port]] : {}}]
        if {[llength $free] < 2 * $count} {
            utl::error FLW 43 "$port has [llength $free] ungated flops for the ends of $count chains"
        }
        set ends {}
        set rest {}
        set free_start 0
        for {set strip 0} {$strip < $count} {incr strip} {
            set free_length [expr {[llength $free] / $count + ($strip < [llength $free] % $count ? 1 : 0)}]
            set candidates [lsort -integer -index 1 \
                [lrange $free $free_start [expr {$free_start + $free_length - 1}]]]
            incr free_start $free_length
            lappend ends [lrange $candidates 0 1]
            lappend rest {*}[lrange $candidates 2 end]
        }
        set flops [lsort -integer -index 0 [concat [expr {[dict exists $groups $port] ? [dict get $groups $port] : {}}] \
            $rest]]
        set total [llength $flops]
        set start 0
        for {set strip 0} {$strip < $count} {incr strip} {
            set length [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
            if {$length + 2 > $::env(SCAN_MAX_LENGTH)} {
                utl::error FLW 41 "Chain $chain on $port would hold [expr {$length + 2}] flops"
            }
            set members [lrange $flops $start [expr {$start + $length - 1}]]
            incr start $length

            set half [expr {($length + 1) / 2}]
            set order [concat \
                [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
                [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
            set order [lmap member $order {lindex $member 2}]
            lassign [lindex $ends $strip] first last
            set order [concat [list [lindex $first 2]] $order [list [lindex $last 2]]]
            set length [llength $order]

            set previous [[$block findBTerm scan_in\[$chain\]] getNet]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            # Synthesis can share the port's tie-low net with other constant inputs. That net keeps its loads under
            # a name of its own, and the port's name goes to the chain's last net, or the netlist joins the two.
            set scan_out [$block findBTerm scan_out\[$chain\]]
            set tied [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $previous
            remove_unloaded $tied
            set tied [$block findNet [$scan_out getName]]
            if {$tied ne "NULL" && $tied ne $previous} {
                $tied rename scan_tie_low_$chain
                $previous rename [$scan_out getName]
            }

            lappend records [list $chain $port $length [lmap inst $order {$inst getName}]]
            incr chain
        }
    }

    set file [open $definition w]
    puts $file "# chain clock length inversions, then the flops from scan_in to scan_out"
    foreach record $records {
        lassign $record chain port length names
        puts $file "chain $chain $port $length $length"
        foreach name $names {
            puts $file "  $name"
        }
    }
    close $file
    utl::info FLW 42 "Stitched [llength $records] chains, written to $definition"
}
