# Flow session setup

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read corners
# The macros have one typical view, which serves every corner.
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner $lib
    }
}

# Run a stage's hook
# FLOW_HOOKS may name a folder with a script for a stage, which a grade's settings bring in.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        puts "hook: sourcing $path"
        uplevel #0 [list source $path]
    }
}

# Load the previous stage
proc load_stage {name} {
    read_db $::results/$name.odb
}

# Read constraints strictly
# Every query in the constraints must find something, so an SDC line that matches
# nothing stops the stage instead of leaving a path untimed.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error $message
    }
}

# Set wire parasitics
# Clock wires are estimated on the layer that the router gives the tree, not at the kit's
# clock default, which is nearly three times as resistive.
proc set_wire_parasitics {} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Extract the routed wires
# The extractor keeps its result in the database, so the timer gets it through a SPEF file,
# read once for each corner.
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::results/$name.spef
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Read constraints behind the tree
# The port budgets then count from the mean clock arrival at the registers, by reference pins.
# Read them before the wires' parasitics, because a load set later is not timed until the
# parasitics are read again.
proc read_tree_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
}

# Write the timing summary
proc write_timing_summary {name} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set summary [open $::reports/${name}_summary.txt w]
    puts $summary [join $lines "\n"]
    close $summary
    puts "timing: [join $lines "\ntiming: "]"
}

# Write a checkpoint
proc write_stage {name} {
    write_db $::results/$name.odb
    puts "stage: wrote $name.odb"
}
