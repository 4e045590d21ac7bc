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
# the sign-off's.
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RECOVERY_SPEF)
write_spef $spef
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
