# Vt recovery

source [file join [file dirname [info script]] common.tcl]
load_stage 5_3_eco
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
extract_wires 5_4_vt_recovery
run_hook vt_recovery
set block [ord::get_db_block]
set db [ord::get_db]

# Report the Vt mix and leakage
proc report_mix {label} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    with_output_to_variable power { report_power -corner tt -digits 6 }
    foreach group {Macro Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> leakage($group)]} {
            error "vt: no $group row in the power report"
        }
    }
    set line [format "%s: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, leakage at TT %.2f uW, %.2f uW of it in standard cells" \
        $label $total [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}] [expr {$leakage(Total) * 1e6}] \
        [expr {($leakage(Total) - $leakage(Macro)) * 1e6}]]
    puts "vt: $line"
    return $line
}
set before [report_mix before]

# Set the slack floors
# Every corner keeps its setup slack down to a small guard for sign-off's own extraction, and
# its hold slack down to zero, or what it has where that is less. Where some ends already miss,
# their total may not grow either, so that the swaps do not bring other ends down to the worst.
set floors {}
foreach corner $corners {
    dict set floors $corner [list [expr {min($::env(VT_RECOVERY_FLOOR), [worst_slack -max -corner $corner])}] \
        [expr {min(0.0, [worst_slack -min -corner $corner])}] \
        [total_negative_slack -max -corner $corner] [total_negative_slack -min -corner $corner]]
}
proc floors_kept {} {
    dict for {corner floor} $::floors {
        lassign $floor setup hold setup_total hold_total
        if {[worst_slack -max -corner $corner] < $setup || [worst_slack -min -corner $corner] < $hold} {
            return 0
        }
        if {($setup_total < 0 && [total_negative_slack -max -corner $corner] < $setup_total - 0.01) ||
            ($hold_total < 0 && [total_negative_slack -min -corner $corner] < $hold_total - 0.01)} {
            return 0
        }
    }
    return 1
}

# Find the clock network
# Walk from the clock port through buffers, inverters and clock gates. These cells keep their
# Vt, because the tree is balanced on them.
set clock_cells {}
set clock_nets [list [sta::sta_to_db_net [get_nets -of_objects [get_ports clk]]]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach iterm [[lindex $clock_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]
            || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set clock_cells $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
            }
        }
    }
}
puts "vt: [dict size $clock_cells] cells in the clock network keep their Vt"

# Rank the faster cells by setup slack
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $clock_cells $inst]
        || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} {
        continue
    }
    set slow [$db findMaster ${stem}R]
    if {$slow eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack >= $::env(VT_RECOVERY_SLACK)} {
        lappend candidates [list $slack $inst $master $slow]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt: [llength $candidates] LVT and SLVT cells with [format %.0f $::env(VT_RECOVERY_SLACK)] ps or more of setup slack"

# Swap to RVT in batches
# A batch that breaks a floor is swapped back and tried again in halves, a single cell that
# breaks one keeps its Vt, and a batch that passes lets the next one grow again.
set batch $::env(VT_RECOVERY_BATCH)
set swapped 0
set start 0
set tries 0
while {$start < [llength $candidates]} {
    set group [lrange $candidates $start [expr {$start + $batch - 1}]]
    foreach entry $group {
        lassign $entry slack inst master slow
        $inst swapMaster $slow
    }
    incr tries
    if {[floors_kept]} {
        incr swapped [llength $group]
        incr start [llength $group]
        set batch [expr {min(2 * $batch, $::env(VT_RECOVERY_BATCH))}]
    } else {
        foreach entry $group {
            lassign $entry slack inst master slow
            $inst swapMaster $master
        }
        if {[llength $group] == 1} {
            incr start
        }
        set batch [expr {max(1, $batch / 2)}]
    }
}
puts "vt: swapped $swapped of [llength $candidates] cells to RVT in $tries timing updates"

# Report and save
write_timing_summary 5_4_vt_recovery
set after [report_mix after]
set summary [open $reports/5_4_vt_recovery.txt w]
puts $summary $before
puts $summary $after
puts $summary "swapped $swapped cells to RVT"
close $summary
write_stage 5_4_vt_recovery
write_verilog $results/5_4_vt_recovery.v
