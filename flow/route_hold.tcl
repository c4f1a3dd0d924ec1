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

# A stop on DRT-1231 releases the named pins' nets and routes again (detailed_route_releasing, in setup.tcl).
detailed_route_releasing $build/reports/5_3_route_drc.rpt
utl::info FLW 71 "[drt::detailed_route_num_drvs] routing violations after the hold repair"

save_stage 5_3_hold
