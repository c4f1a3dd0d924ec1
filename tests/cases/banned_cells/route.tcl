read_db $::env(CASE_INPUT)

# ROUTE
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 20
if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 260 "The case routes with [drt::detailed_route_num_drvs] violations"
}
write_db $::env(CASE_OUTPUT)
