source [file join [file dirname [info script]] setup.tcl]

load_stage 5_3_hold
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_hold.spef
}
read_tree_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_hold.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# TIE NET
# The stitching used to leave the tie-low net under the name of a scan_out port, which then meant the port in the
# netlist. The tie cell and its loads keep their net under a name of their own, and the port's net takes its name.
# Only names change. A database stitched by the current script has no such net.
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_out* $name]} continue
    set port_net [$port getNet]
    set tied [$block findNet $name]
    if {$tied eq "NULL" || $tied eq $port_net} continue
    regexp {\[([0-9]+)\]} $name -> chain
    $tied rename scan_tie_low_$chain
    $port_net rename $name
    utl::info FLW 100 "Net $name of [$tied getITermCount] tie loads renamed scan_tie_low_$chain"
}

# The cells' places and masters and each net's pins, to find the nets that the edits below touch (flow/setup.tcl).
set unchanged [placed_masters]
set before [net_signatures]

global_route -start_incremental

# OUTPUT PORT BUFFERS
# A port buffer inserted on an output's net drove the logic that reads the output inside the block as well, and that
# net is kept from repair: apb_pready's buffer drove 64 loads at 385 ps against the 320 ps limit (run 011). Those loads
# move to the buffer's input net, so the buffer drives its port alone and repair can buffer the inner net. The current
# placement stage does the same, so on its databases nothing moves here.
set moved 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set inner [[[$driver getInst] findITerm A] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $inner
        incr moved
    }
    $net setDoNotTouch 1
}
utl::info FLW 101 "$moved loads moved from output port buffers to their input nets"

# SLEW, CAPACITANCE AND HOLD
# Slew is repaired twice with a margin, first on the extracted wires and then on placement estimates. The hold
# reroute's new wires can push a net over the limit: a 59-load net read 324.8 ps against 320 at FF in the trial of
# record 018, where only the estimates were repaired. The extracted wires of a net whose loads moved are stale, though:
# a scan-chain end's flop that took over a 120 um net read 338 ps at sign-off after a repair on them (run 012). Hold is
# judged on the extracted wires again. repair_design alone left that net as it was in the release run of record 019
# (flow/setup.tcl, split_slew_nets), so the nets within the margin are split first.
split_slew_nets 10
repair_design -slew_margin 10 -verbose
estimate_parasitics -placement
repair_design -slew_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_hold.spef
}
set hold [sta::worst_slack_cmd min]
utl::info FLW 103 "Worst hold slack after the edits [format %.1f [sta::time_sta_ui $hold]] ps"
if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
}

# PLACEMENT
# Cells that kept their place and size are locked, so that only the new and resized ones move.
legalize_changed $unchanged

# CHANGED NETS
# A net whose pins changed or whose cells moved loses its wires, and the router draws it again.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 104 "$changed nets to route again"

global_connect
global_route -end_incremental

# The router draws the stripped nets in a session of its own (eco_route.tcl), from this count.
set file [open $build/reports/5_4_changed.txt w]
puts $file $changed
close $file

save_stage 5_4_repair
