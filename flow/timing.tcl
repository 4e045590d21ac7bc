# Placed timing report

source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_detail_place
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
estimate_parasitics -placement

# Write the path reports
# Setup is read at the slow corner and hold at the fast one, with ideal clocks before the tree.
set report $reports/3_4_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Write the summary
set summary [open $reports/3_4_timing_summary.txt w]
puts $summary [format "setup worst slack ss: %.1f ps" [worst_slack -max -corner ss]]
puts $summary [format "tns ss: %.1f ps" [total_negative_slack -max -corner ss]]
puts $summary [format "hold worst slack ff: %.1f ps" [worst_slack -min -corner ff]]
close $summary
