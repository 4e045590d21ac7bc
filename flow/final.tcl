# Final layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 5_4_vt_recovery

# Check the layout
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "final: [count_markers $reports/6_final_drc.rpt] routing violations"

# Write the results
# The DEF and the netlist are written before any extraction, which drops the router's patches.
write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
report_design_area
