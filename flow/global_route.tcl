# Global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 4_2_cts_repair
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
run_hook global_route

# Fill the rows
# Fill goes in before detailed routing, so that the router sees the decap cells' M1 and routes
# clear of it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route
# The whole route must fit: an overflow stops the stage, and the congestion report then shows
# where. No antenna repair follows, because the kit's LEF files carry no antenna rules.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on routed wires
# Fill is taken out while cells move, and put back once they are legal again.
estimate_parasitics -global_routing
write_timing_summary 5_1_global_route_before
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Report and save
estimate_parasitics -global_routing
write_timing_summary 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_route_limits.txt
report_design_area
check_supplies
write_stage 5_1_global_route
write_verilog $results/5_1_global_route.v
