source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FROZEN_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# BANNED CELLS
# The update removes these four cells in every threshold, and every SLVT flip-flop. The flip-flops are the cells of
# the installed SLVT sequential library that hold an ff group.
set banned_pattern {^(XOR2xp5|XNOR2xp5|HAxp5|FAx1)_ASAP7_75t_(L|R|SL)$}
set slvt_flops {}
set cell ""
set library [open $installed_lib_dir/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib]
while {[gets $library line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {$cell ne "" && [regexp {^\s*ff\s*\(} $line]} {
        lappend slvt_flops $cell
    }
}
close $library
if {![llength $slvt_flops]} {
    utl::error FLW 201 "No SLVT flip-flop found in the installed sequential library"
}

set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $banned_pattern $master] || $master in $slvt_flops} {
        dict incr counts $master
    }
}
set report [open $eco_build/reports/1_replace_cells.txt w]
puts $report "Banned cells in $::env(FROZEN_DATABASE)"
set total 0
foreach master [lsort [dict keys $counts]] {
    puts $report [format "  %-28s %6d" $master [dict get $counts $master]]
    incr total [dict get $counts $master]
}
puts $report "banned cells $total"
utl::info FLW 202 "$total banned cells in the frozen database"

# REBUILT CELLS
# The adders have no other size. Each is rebuilt from cells of the same threshold that the flow uses, named after it:
# SN = XNOR(XOR(A, B), CI) and CON = INV(MAJ(A, B, CI)) for the full adder, SN = XNOR(A, B) and CON = NAND(A, B) for
# the half adder, as the Liberty functions of FAx1 and HAxp5 state. A cell is left out when nothing reads its output.
set rebuilds {
    FAx1 {
        xor  XOR2x1  {A A B B Y .sum}
        sn   XNOR2x1 {A .sum B CI Y SN}
        maj  MAJx2   {A A B B C CI Y .carry}
        con  INVx1   {A .carry Y CON}
    }
    HAxp5 {
        sn   XNOR2x1 {A A B B Y SN}
        con  NAND2x1 {A A B B Y CON}
    }
}

proc rebuild {inst vt cells} {
    global db block
    set name [$inst getName]

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] $net
    }

    # Cells are kept from the outputs back, each only when its output is read.
    set needed [lmap pin {CON SN} {expr {[dict exists $nets $pin] ? $pin : [continue]}}]
    set kept {}
    foreach {suffix base pins} [lreverse_triples $cells] {
        if {[dict get $pins Y] ni $needed} continue
        set kept [linsert $kept 0 $suffix $base $pins]
        dict for {pin signal} $pins {
            if {$pin ne "Y"} {
                lappend needed $signal
            }
        }
    }

    set kept_marks [lmap net [dict values $nets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $kept_marks {
        $net setDoNotTouch 0
    }
    foreach {suffix base pins} $kept {
        dict for {pin signal} $pins {
            if {[string index $signal 0] eq "." && ![dict exists $nets $signal]} {
                dict set nets $signal [odb::dbNet_create $block ${name}_[string range $signal 1 end]]
            }
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set added {}
    foreach {suffix base pins} $kept {
        set master [$db findMaster ${base}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            utl::error FLW 203 "No master ${base}_ASAP7_75t_$vt for $name"
        }
        set new [odb::dbInst_create $block $master ${name}_$suffix]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        dict for {pin signal} $pins {
            [$new findITerm $pin] connect [dict get $nets $signal]
        }
        lappend added ${name}_$suffix
    }
    foreach net $kept_marks {
        $net setDoNotTouch 1
    }
    return $added
}

proc lreverse_triples {items} {
    set reversed {}
    foreach {a b c} $items {
        set reversed [linsert $reversed 0 $a $b $c]
    }
    return $reversed
}

# REPLACEMENT
# Gates keep their threshold, SLVT aside, which becomes LVT. A flip-flop keeps its name, so the scan chains and
# register names stand.
set unchanged [placed_masters]
set before [net_signatures]
global_route -start_incremental
set swapped 0
set rebuilt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([regexp $banned_pattern $master] || $master in $slvt_flops)} continue
    regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> base vt
    set vt [expr {$vt eq "SL" ? "L" : $vt}]
    if {[dict exists $rebuilds $base]} {
        set name [$inst getName]
        set added [rebuild $inst $vt [dict get $rebuilds $base]]
        lappend rebuilt $name $master $added
        continue
    }
    set target [expr {$base in {XOR2xp5 XNOR2xp5} ? [string map {xp5 x1} $base] : $base}]_ASAP7_75t_$vt
    set new_master [$db findMaster $target]
    if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
        utl::error FLW 204 "[$inst getName]: $master could not become $target"
    }
    puts $report [format "swapped  %-40s %-24s -> %s" [$inst getName] $master $target]
    incr swapped
}
foreach {name master added} $rebuilt {
    puts $report [format "rebuilt  %-40s %-24s -> %s" $name $master [join $added " "]]
}
puts $report "swapped $swapped, rebuilt [expr {[llength $rebuilt] / 3}]"
close $report
utl::info FLW 205 "$swapped cells swapped, [expr {[llength $rebuilt] / 3}] rebuilt from other cells"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $banned_pattern $master] || $master in $slvt_flops} {
        utl::error FLW 206 "[$inst getName] is still a banned $master"
    }
}

# PLACEMENT AND GLOBAL ROUTE
# Fillers make room for the wider cells, and the final stage fills again. The changed nets are routed globally in this
# session, since only here does the router see the new nets made. It drops their wires, so they are extracted without
# wires until the route stage draws them again.
set changed {}
if {$swapped + [llength $rebuilt] > 0} {
    remove_fillers
    global_connect
    legalize_changed $unchanged
    set changed [changed_nets $before [net_signatures]]
}
global_route -end_incremental
set file [open $eco_build/1_replace.nets w]
puts $file [join $changed "\n"]
close $file
utl::info FLW 207 "[llength $changed] nets touched by the replacement"

save_eco_stage 1_replace
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $eco_build/1_replace.v
