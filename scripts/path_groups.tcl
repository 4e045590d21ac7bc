# Failing setup paths by unit

source [file join [file dirname [info script]] .. flow common.tcl]
load_stage $::env(PATHS_STAGE)
if {[string match 3_* $::env(PATHS_STAGE)]} {
    read_constraints $::env(PATHS_SDC)
} else {
    read_tree_constraints $::env(PATHS_SDC)
}
set_wire_parasitics
switch $::env(PATHS_PARASITICS) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    default {
        foreach corner $corners {
            read_spef -corner $corner $::env(PATHS_PARASITICS)
        }
    }
}

# List every endpoint under the slack bound
# One path an endpoint, the worst, with its start and the number of cells in it.
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK_MAX)]
set out [open $::env(PATHS_OUT) w]
puts $out "start\tend\tslack_ps\tcells"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells [expr {[llength [get_property $path points]] / 2}]
    puts $out [format "%s\t%s\t%.1f\t%d" $start $end [get_property $path slack] $cells]
}
close $out
puts "path_groups: [llength $paths] endpoints under $::env(PATHS_SLACK_MAX) ps in $::env(PATHS_OUT)"

# Write the worst path to each named endpoint in full
if {[info exists ::env(PATHS_DETAIL)] && $::env(PATHS_DETAIL) ne ""} {
    set detail [file rootname $::env(PATHS_OUT)]_detail.rpt
    set report [open $detail w]
    close $report
    foreach name $::env(PATHS_DETAIL) {
        set pins [concat [get_ports -quiet $name] [get_pins -quiet $name]]
        if {![llength $pins]} {
            error "path_groups: no port or pin $name"
        }
        report_checks -path_delay max -corner ss -to $pins -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 >> $detail
    }
    puts "path_groups: paths to $::env(PATHS_DETAIL) in $detail"
}
