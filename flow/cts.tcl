source [file join [file dirname [info script]] setup.tcl]

load_stage 3_3_detail
load_timing

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATES
# The wrapper holds the kit's weakest gate, an RVT x1. Into the root buffer of a lane's tree its output slew was 204 ps
# at SS, so every gate becomes the LVT cell of the same pins named here.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
utl::info FLW 60 "$gates clock gates are now $::env(CTS_GATE_CELL)"

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the lane banks 37 ps after their input registers at
# FF, with 289 ps of slew at their pins. The macros leave their nets here and join the built tree below.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}

# TREE
# Branch points are not moved off the macros. Moved, the lane trees' points over the upper macro row all gathered in the
# channel at x = 89 um and reached the lane flops in the other channels by long wires, which set 82.7 ps of skew at SS.
# Left in place, the legaliser puts each buffer at the nearest free site, and the skew at placement falls from 60.8 to
# 47.3 ps.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
    -no_obstruction_aware -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO BRANCHES
# A macro needs 50 ps of hold at each input, and its input registers sit beside its pins with nothing between. To meet
# that hold without a chain of buffers at every pin, each macro gets a branch of its own from the tree net that brings
# its clock MACRO_CLOCK_LEAD ahead of its earliest input register at FF. Setup into the macro has most of the
# cycle to spare, and the lead adds to the slack of the read data. A branch is two buffers, one beside the driver of
# the tap and one beside the clock pin: a long wire hung on the tap itself delayed every register below it by up to
# 28 ps, and one driven straight into the 25 fF pin is slow.
set lead $::env(MACRO_CLOCK_LEAD)
set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]

# The timer's pin of a database pin. Names keep the netlist's escapes, so they match themselves.
proc timer_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc fast_arrival {iterm} {
    return [get_property [timer_pin $iterm] arrival_min_rise]
}

# The clock pin of the earliest register at FF that drives one of the macro's inputs. SDFH has only QN, so an
# inverter or a repair buffer may stand between.
proc earliest_input_register {macro} {
    set earliest ""
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} continue
        set clock_pin [[$driver getInst] findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        if {$earliest eq "" || [fast_arrival $clock_pin] < [fast_arrival $earliest]} {
            set earliest $clock_pin
        }
    }
    return $earliest
}

set count 0
set branches {}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

foreach name [lsort $macro_names] {
    set macro [$block findInst $name]
    set register_pin [earliest_input_register $macro]
    if {$register_pin eq ""} {
        utl::error FLW 61 "No input register of [$macro getName] is clocked"
    }
    set target [expr {[fast_arrival $register_pin] - $lead}]

    # Taps run from the register's leaf net up the tree to the clock gate's own net.
    set taps {}
    set net [$register_pin getNet]
    while {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        lappend taps $net
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    lappend taps $net

    set near [odb::dbInst_create $block $macro_buffer clkbuf_macro_tap_$count]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    set trunk [odb::dbNet_create $block clknet_macro_tap_$count]
    set pin_net [odb::dbNet_create $block clknet_macro_$count]
    $trunk setSigType CLOCK
    $pin_net setSigType CLOCK
    [$near findITerm Y] connect $trunk
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $pin_net
    [$macro findITerm clk] connect $pin_net
    lassign [[$macro findITerm clk] getAvgXY] found x y
    set offset [ord::microns_to_dbu 2.0]
    set west [expr {[$macro getOrient] eq "MY"}]
    $buffer setLocation [expr {$west ? $x + $offset : $x - $offset - [$macro_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED

    # The first tap tried leaves MACRO_BUFFER_DELAY for the branch. While the macro is still late, the branch moves
    # one level up.
    set level 0
    while {$level < [llength $taps] - 1
            && [fast_arrival [[lindex $taps $level] getFirstOutput]] + $::env(MACRO_BUFFER_DELAY) > $target} {
        incr level
    }
    while {1} {
        set tap [lindex $taps $level]
        [$near findITerm A] connect $tap
        $near setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
        $near setPlacementStatus PLACED
        estimate_parasitics -placement
        set arrival [fast_arrival [$macro findITerm clk]]
        if {$arrival <= $target || $level == [llength $taps] - 1} break
        [$near findITerm A] disconnect
        incr level
    }
    lappend branches [list $macro $register_pin $level]
    incr count
}
global_connect
estimate_parasitics -placement

foreach branch $branches {
    lassign $branch macro register_pin level
    utl::info FLW 62 [format "%s: clock %.1f ps ahead of its input registers at FF, %d levels above their leaves" \
        [$macro getName] [expr {[fast_arrival $register_pin] - [fast_arrival [$macro findITerm clk]]}] $level]
}

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

report_cts
save_stage 4_1_cts
