# Leakage recovery timing session

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the corners
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner $lib
    }
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RECOVERY_DEF)

# Extract the routed wires
# The platform's via resistances go in ahead of the extraction, which then writes the same SPEF as
# the sign-off's. A Vt swap leaves every wire as it is, so the checks of the swapped layout read
# the extraction that the swap stage wrote of the grade, given as RECOVERY_WIRES.
if {[info exists ::env(RECOVERY_WIRES)]} {
    set spef $::env(RECOVERY_WIRES)
} else {
    source $::env(SET_RC_TCL)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RECOVERY_SPEF)
    write_spef $spef
}
proc read_wires {} {
    foreach corner $::corners {
        read_spef -corner $corner $::spef
    }
}
read_wires

# Read the specification's constraints
# They go in behind the wires, so that the port budgets' reference register is chosen on extracted
# arrivals, and the wires are read again, because a load set after them is not timed until then.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_wires

# List the cells on a path and those that load its nets
# A swapped cell's input capacitance slows the net that it hangs on, so the loads count too.
# Ports have no cell.
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
            continue
        }
        set pins [list $pin]
        if {[get_property $pin direction] eq "output"} {
            set pins [get_pins -of_objects [get_nets -of_objects $pin]]
        }
        foreach other $pins {
            if {![catch {get_cells -of_objects $other} load] && [llength $load]} {
                lappend cells [sta::sta_to_db_inst $load]
            }
        }
    }
    return $cells
}
