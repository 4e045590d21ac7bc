# Endpoint slacks of a timing session

# Set up the session
# TIMER is flow for the flow's final report on its own extraction, or stage for the leakage
# recovery's session on the DEF in RECOVERY_DEF.
set timer $::env(TIMER)
set out $::env(SLACKS_DIR)
file mkdir $out
if {$timer eq "flow"} {
    source flow/common.tcl
    load_stage 6_final
    read_tree_constraints $::env(FUNC_SDC)
    foreach corner $corners {
        read_spef -corner $corner $results/6_report_func.spef
    }
} elseif {$timer eq "stage"} {
    source flow/recovery_session.tcl
} else {
    error "endpoint_slacks: TIMER is flow or stage, not $timer"
}

# Write every endpoint's worst slack
# Setup is read at SS and hold at FF, of the corners that the session has.
set checks [dict filter {ss max ff min} key {*}$corners]
dict for {corner side} $checks {
    set file $out/${timer}_${side}_${corner}.txt
    puts "endpoint_slacks: writing $file"
    report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end -digits 4 > $file
}

# Write one path of each class
set classes [list \
    reset_to_port [list -from [get_ports rst_n] -to [all_outputs]] \
    input_port [list -from [get_ports {cmd_* src_* inter_* wb_* res_ready}] -to [all_registers -data_pins]] \
    output_port [list -from [all_registers -clock_pins] -to [all_outputs]] \
    register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set file $out/${timer}_paths_[join [dict keys $checks] _].rpt
close [open $file w]
foreach {name args} $classes {
    dict for {corner side} $checks {
        puts "endpoint_slacks: $name $side $corner"
        set handle [open $file a]
        puts $handle "=== $name $side $corner"
        close $handle
        report_checks {*}$args -path_delay $side -corner $corner -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $file
    }
}
puts "endpoint_slacks: done"
