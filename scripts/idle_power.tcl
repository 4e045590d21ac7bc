# Idle and workload power at TT

set_thread_count $::env(THREADS)
set macro_pattern {fakeram*}

# Read the typical corner
foreach lib [concat $::env(TT_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Estimate or extract parasitics
# A routed layout is extracted with the kit's rules, and a placed one is estimated from placement.
# The extraction is written out and read back, so that power sees it whichever tool runs this.
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    puts "power: $routed routed nets, extracting parasitics"
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(POWER_WORK)/$::env(POWER_WINDOW).spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    puts "power: no routed nets, estimating parasitics from placement"
    estimate_parasitics -placement
    set parasitics placement
}

# Count standard cells and macros
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master isCore]} {
        incr cells
    }
}
puts "power: $cells standard cells, $macros macros"
if {$macros == 0} {
    error "power: no macros found, so macro power cannot be separated"
}

# Read the activity of the window
# Each window runs in a session of its own, so that no pin keeps an activity from another dump.
set window $::env(POWER_WINDOW)
set figures [open $::env(POWER_FIGURES) w]
puts $figures "# Power figures of the $window window, written by scripts/idle_power.tcl"
puts $figures "parasitics $parasitics"
puts $figures "cells $cells"
puts $figures "macros $macros"
puts "power: reading $window activity from $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Read a report back from its file
proc report_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    puts $text
    return $text
}

# Record the annotation and the power by group
set prefix $::env(POWER_WORK)/$window
report_activity_annotation > ${prefix}_annotation.rpt
foreach line [split [report_text ${prefix}_annotation.rpt] "\n"] {
    if {[string trim $line] ne ""} {
        puts $figures "annotation [string trim $line]"
    }
}
report_power -digits 6 > ${prefix}_groups.rpt
foreach line [split [report_text ${prefix}_groups.rpt] "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)} \
             $line -> group internal switching leakage total]} {
        puts $figures "group [string tolower $group] $internal $switching $leakage $total"
    }
}
close $figures

# Report every standard cell for the breakdown by unit
set standard [get_cells * -filter "ref_name !~ $macro_pattern"]
report_power -instances $standard -digits 6 > ${prefix}_cells.rpt
puts "power: wrote $::env(POWER_FIGURES) and ${prefix}_cells.rpt"
