# Clock tree report

source [file join [file dirname [info script]] .. flow common.tcl]
set corner [lindex $corners 0]

# Load the layout
# A stage's checkpoint by default, or a DEF with the kit's LEF files where CLOCK_DEF names one.
if {[info exists ::env(CLOCK_DEF)]} {
    set stage [file rootname [file tail $::env(CLOCK_DEF)]]
    puts "clock_tree: reading $::env(CLOCK_DEF) at $corner"
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
} else {
    set stage $::env(CLOCK_STAGE)
    puts "clock_tree: reading $stage at $corner"
    load_stage $stage
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $::env(FUNC_SDC)}]
read_tree_constraints $sdc
set_wire_parasitics

# Take routed or estimated wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock_tree: extracting the routed wires"
    extract_wires clock_tree_$corner
} else {
    puts "clock_tree: estimating wires from the placement"
    estimate_parasitics -placement
}
worst_slack -max

# Collect every clock pin
# Registers behind every clock gate count, and the RAMs are listed apart because they are hung
# ahead of the registers on purpose.
set groups {}
set slews {}
set faults {}
set block [ord::get_db_block]
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
        continue
    }

    # Leave out the spare flops
    # Their clocks are tied low until a metal-only change puts one to use.
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late < -1e9 || $early < -1e9 || ![get_property $pin is_clock]} {
            lappend faults "[get_full_name $pin] has no clock edge"
            continue
        }
        set group [expr {[$master isBlock] ? "macros" : "registers"}]
        dict lappend groups $group [list $early $late [get_full_name $pin]]
        lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    }
}
if {![dict exists $groups registers]} {
    lappend faults "no register clock pin is reached by a clock"
}

# Report insertion delay and skew
set report [open $reports/clock_tree_${stage}_$corner.txt w]
proc say {handle text} {
    puts $handle $text
    puts "clock_tree: $text"
}
say $report "stage $stage, corner $corner, [expr {$routed ? {extracted} : {estimated}}] wires"
set register_skew 0.0
dict for {group pins} $groups {
    set lates [lmap entry $pins { lindex $entry 1 }]
    set earlies [lmap entry $pins { lindex $entry 0 }]
    set ordered [lsort -real -index 1 $pins]
    set first [lindex $ordered 0]
    set last [lindex $ordered end]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    set derated [expr {[lindex $last 1] - [tcl::mathfunc::min {*}$earlies]}]
    say $report [format "%-9s %6d pins, late insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %.1f ps early to late" \
        $group [llength $pins] [lindex $first 1] [lindex $last 1] $mean $skew $derated]
    say $report "          earliest [lindex $first 2], latest [lindex $last 2]"
    if {$group eq "registers"} {
        set register_skew $skew
    }
}
set worst_slew [lindex [lsort -real -index 0 $slews] end]
say $report [format "worst clock pin slew %.1f ps at %s" {*}$worst_slew]
say $report "$spare_flops spare flops left out, with their clocks tied low"
close $report

# Judge
set limit $::env(CLOCK_SKEW_LIMIT)
if {$register_skew > $limit} {
    lappend faults [format "register skew %.1f ps is over %.1f ps" $register_skew $limit]
}
if {$corner eq "tt" && [lindex $worst_slew 0] > $::env(CLOCK_SLEW_LIMIT)} {
    lappend faults [format "clock pin slew %.1f ps is over %.1f ps at TT" [lindex $worst_slew 0] $::env(CLOCK_SLEW_LIMIT)]
}
foreach fault [lrange $faults 0 9] {
    puts "clock_tree: FAIL $fault"
}
if {[llength $faults]} {
    error "clock_tree: [llength $faults] faults"
}
puts "clock_tree: PASS"
