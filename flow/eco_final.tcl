# Revision 1: final layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 3_spares

# Check the layout
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "final: [count_markers $reports/6_final_drc.rpt] routing violations"

# Write the results
write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
report_design_area
