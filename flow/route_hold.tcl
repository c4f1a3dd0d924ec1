source [file join [file dirname [info script]] setup.tcl]

load_stage 5_2_route
load_timing
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Hold is judged on the routed wires, extracted from this database in a session of its own.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}
read_tree_sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW AND HOLD REPAIR
# The last few hold misses appear only with extracted wires, where a leaf of the tree ends up later than its
# estimate. Buffers go in at FF with a margin, only new and moved cells are placed, and only their nets are routed
# again.
global_route -start_incremental
# A net whose routed load passed the slew limit at SS (22 pins of one net in run 010) is buffered first.
report_check_types -max_slew -max_capacitance -violators
repair_design -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
detailed_placement
check_placement
global_connect
global_route -end_incremental

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The router can stop with DRT-1231 on a pin whose net it was not asked to touch (two lane flops' D pins in record 013).
# The wires of every such pin's net are removed and the route runs again, at most three times. The pins are taken from
# the router's messages, captured as they are printed, because the error carries only its code and the log file is
# written later.
set attempt 1
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_3_route_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        break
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
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, which the database does not hold"
        }
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    if {!$released} {
        error "DRT-1231 stopped the route, and no routed net of a named pin was found to release"
    }
    utl::warn FLW 72 "Route attempt $attempt stopped on DRT-1231, $released nets released"
    incr attempt
}
utl::info FLW 71 "[drt::detailed_route_num_drvs] routing violations after the hold repair"

save_stage 5_3_hold
