# Detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 3_2_scan_stitch
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $::env(PLACE_DONT_USE)
run_hook detail_place

# Repair setup
# Sizing and buffering stay in RVT and LVT here. SLVT is kept for the repairs after the clock tree.
estimate_parasitics -placement
repair_timing -setup
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check and save
check_macros
check_supplies
report_design_area
write_stage 3_3_detail_place
write_def $results/3_3_detail_place.def
write_verilog $results/3_3_detail_place.v
