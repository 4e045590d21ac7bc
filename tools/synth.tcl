# Currant-MSU synthesis

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read libraries
# Slow corner, RVT and LVT only. The first file sets the units (ps, fF), and the macros come last.
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
flow_source $::env(SET_RC_TCL)

# Bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to SDFH after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read RTL
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $list
read_rtl -top $::env(DESIGN_NAME) {*}$sources

# Read constraints
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Keep instantiated clock gates
# Architectural gates must survive even where an enable looks constant to synthesis.
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synthesis: [llength $gates] instantiated clock gates kept"

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

# Write netlist and reports
write_netlist $results/1_synth.v
report_results > $reports/1_synth_results.txt
report_cell_usage -flat > $reports/1_synth_cells.txt
report_design_area > $reports/1_synth_area.txt
report_estimate -path_count 4 > $reports/1_synth_estimate.txt
report_memories > $reports/1_synth_memories.txt
write_register_record -flat $reports/1_synth_registers.tsv
