# Flow session setup

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read corners
# The macros have one typical view, which serves both corners.
define_corners ss ff
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ff $lib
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
proc set_wire_parasitics {} {
    source $::env(SET_RC_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Write a checkpoint
proc write_stage {name} {
    write_db $::results/$name.odb
    puts "stage: wrote $name.odb"
}
