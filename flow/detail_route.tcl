# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 5_1_global_route
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
estimate_parasitics -global_routing
run_hook detail_route

# Route
# ASAP7 has no antenna rules, so the router's antenna step finds nothing to mend.
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

# Count what the router left
detailed_route -check_only -output_drc $reports/5_2_route_check.rpt
puts "route: [count_markers $reports/5_2_route_check.rpt] violations left"

write_stage 5_2_route
write_verilog $results/5_2_route.v
