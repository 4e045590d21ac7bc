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

# Report the scan enable tree
# In shift mode scan_en is timed against the shift clock. Its insertion delay is the data arrival at
# the enable pins less the port's input delay and the reference clock arrival that the delay counts from.
if {$mode eq "shift"} {
    set lines {}
    foreach corner $::corners {
        set late [find_timing_paths -from [get_ports scan_en] -path_delay max -corner $corner]
        set early [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner]
        if {![llength $late] || ![llength $early]} {
            error "final_report: no timed path from scan_en at $corner"
        }
        foreach {kind path} [list late $late early $early] {
            set points [get_property $path points]
            set start [get_property [lindex $points 0] arrival]
            set end [get_property [lindex $points end] arrival]
            set insertion($kind) [expr {$end - $start}]
            set slack($kind) [get_property $path slack]
            set pin($kind) [get_full_name [get_property $path endpoint]]
        }
        lappend lines [format "%s scan_en setup slack %.1f ps at %s, hold slack %.1f ps at %s, insertion %.1f to %.1f ps" \
            $corner $slack(late) $pin(late) $slack(early) $pin(early) $insertion(early) $insertion(late)]
        report_checks -from [get_ports scan_en] -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 >> $report
        report_checks -from [get_ports scan_en] -path_delay min -corner $corner -digits 1 >> $report
    }
    set summary [open $reports/6_report_scan_enable.txt w]
    puts $summary [join $lines "\n"]
    close $summary
    puts "scan_enable: [join $lines "\nscan_enable: "]"
}
