# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_4_pdn
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $::env(PLACE_DONT_USE)
run_hook global_place

# Spread cells
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect
report_design_area

write_stage 3_1_global_place
