# Timing repair behind the tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 4_1_cts
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
run_hook cts_repair

# Repair slew, load and fanout
repair_design

# Repair setup, then hold
# SLVT is free from here on. Hold is padded a little beyond zero, because routed wires move it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
write_timing_summary 4_2_cts_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_cts_repair_limits.txt
report_design_area
check_supplies
write_stage 4_2_cts_repair
write_verilog $results/4_2_cts_repair.v
