# Final timing report

source [file join [file dirname [info script]] common.tcl]
load_stage 6_final
set mode $::env(MODE)
read_tree_constraints $::env([string toupper $mode]_SDC)
set_wire_parasitics
extract_wires 6_report_$mode

# Write the path reports
set report $reports/6_report_$mode.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
write_timing_summary 6_report_$mode
