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
# again, in a session of its own (route_hold_route.tcl).
set block [ord::get_db_block]
set unchanged [placed_masters]
set before [net_signatures]
global_route -start_incremental
# A net whose routed load passed the slew limit at SS (22 pins of one net in run 010) is buffered first.
# Nets within the margin are split before repair_design, which rebuilds a routed net without its wire resistance
# (flow/setup.tcl, split_slew_nets).
report_check_types -max_slew -max_capacitance -violators
split_slew_nets 10
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# Cells that kept their place and master are locked, so that only the new and resized ones move, and the nets whose
# pins changed or whose cells moved lose their wires, as in the ECO stage. Without this, the router's first pass over
# the repaired database left 22,946 violations in record 014 (23,281 in record 011), as many as a route from the
# guides, against 472 in the ECO stage of record 011, and two lane flops' D pins lost their access points (DRT-1231)
# in its third pass in records 013 and 014 alike.
legalize_changed $unchanged

set changed [changed_nets $before [net_signatures]]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 73 "[llength $changed] nets to route again"
global_connect
global_route -end_incremental

save_stage 5_3_repair
