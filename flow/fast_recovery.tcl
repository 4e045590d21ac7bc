# Leakage recovery of the fast grade

source [file join [file dirname [info script]] recovery_session.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the cell table
set leakage [dict create]
set delay [dict create]
set table [open $::env(RECOVERY_CELLS)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] master watts ps
    dict set leakage $master $watts
    dict set delay $master $ps
}
close $table

# Set the floors
# Each class of setup path keeps the recovery's floor plus the gap that the correlation left for
# it, or its start slack where that is less. Input paths also keep the grade's clock lead over
# release 1.0, which the balanced top takes off their setup. Hold at FF is judged in a session of
# its own after the swaps.
set inputs [get_ports {cmd_* src_* inter_* wb_* res_ready}]
set outputs [all_outputs]
proc path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -corner ss]
    if {![llength $paths]} {
        error "recovery: no timed path $args"
    }
    get_property [lindex $paths 0] slack
}
proc slacks {} {
    list [worst_slack -max -corner ss] [path_slack -from $::inputs] [path_slack -to $::outputs]
}
set start [slacks]
set wanted [list [expr {$::env(RECOVERY_FLOOR) + $::env(RECOVERY_GAP_REGISTER)}] \
    [expr {$::env(RECOVERY_FLOOR) + $::env(RECOVERY_GAP_INPUT) + $::env(RECOVERY_INPUT_LEAD)}] \
    [expr {$::env(RECOVERY_FLOOR) + $::env(RECOVERY_GAP_OUTPUT)}]]
set floors [lmap have $start want $wanted { expr {min($have, $want)} }]
set labels {"setup, every path" "setup, input ports" "setup, output ports"}
foreach label $labels have $start floor $floors {
    puts [format "recovery: %-20s start %6.1f ps, floor %6.1f ps" $label $have $floor]
}

# Find the clock network
# Walk from the clock port through buffers, inverters and clock gates. These cells keep their Vt,
# because the tree is frozen with the cells it has.
set clock_cells {}
set clock_nets [list [$block findNet clk]]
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
puts "recovery: [dict size $clock_cells] cells in the clock network keep their Vt"

# List the cells that may change Vt
# Spare cells and the clock network keep their Vt. Each entry holds the cell, its database
# instance and its output pins.
set movable {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $clock_cells $inst]
        || [string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]
        || ![regexp {_ASAP7_75t_S?L$} $name]} {
        continue
    }
    lappend movable [list $cell $inst [get_pins -of_objects $cell -filter "direction == output"]]
}
puts "recovery: [llength $movable] LVT and SLVT cells outside the clock network"

# Find the swapped cells on paths under their floors
# Paths of each class that fall under its floor are listed, and the cells of the batch on them
# or on their nets are returned, the capture register included.
proc cells_on_failing_paths {batch} {
    lassign $::floors every input output
    set count 0
    set found {}
    foreach {floor query} [list $every {-path_delay max -corner ss} $input [list -from $::inputs -path_delay max -corner ss] \
                           $output [list -to $::outputs -path_delay max -corner ss]] {
        # Read each path before the next query, which frees the paths of this one.
        foreach path [find_timing_paths {*}$query -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max [expr {$floor - 0.001}]] {
            incr count
            foreach inst [path_cells $path] {
                if {[dict exists $batch $inst]} {
                    dict set found $inst 1
                }
            }
        }
    }
    return [list $count [dict keys $found]]
}

# Swap one Vt step in slack bands
# From the most slack down, each band takes every cell that is still of the faster Vt and whose
# worst setup slack, less twice the delay that the step adds to it, stays above the band's
# bottom and the floor, ranked by leakage saved against that delay. The band is swapped at once.
# Where paths then fall under a floor, the band's cells on them go back to their Vt and stay there,
# until no path is under a floor.
set swaps {}
set kept {}
proc swap_step {from to} {
    global db movable leakage delay floors swaps kept
    set floor [tcl::mathfunc::min {*}[lrange $floors 0 2]]
    set swapped 0
    set updates 0
    foreach bottom $::env(RECOVERY_BANDS) {
        set bottom [expr {max($bottom, $floor)}]
        set band {}
        foreach entry $movable {
            lassign $entry cell inst pins
            set master [$inst getMaster]
            if {[dict exists $kept $inst] || ![regexp "^(\\w+_ASAP7_75t_)${from}\$" [$master getName] -> stem]} {
                continue
            }
            set slower [$db findMaster ${stem}${to}]
            if {$slower eq "NULL"} {
                continue
            }
            set saved [expr {[dict get $leakage [$master getName]] - [dict get $leakage [$slower getName]]}]
            set spent [expr {max(0.5, [dict get $delay [$slower getName]] - [dict get $delay [$master getName]])}]
            set slack 1e9
            foreach pin $pins {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack - 2.0 * $spent >= $bottom} {
                lappend band [list [expr {$saved / $spent}] $inst $master $slower]
            }
        }
        set batch {}
        foreach entry [lsort -real -decreasing -index 0 $band] {
            lassign $entry ratio inst master slower
            $inst swapMaster $slower
            dict set batch $inst [list $master $slower]
        }
        set back 0
        for {set round 0} {[dict size $batch]} {incr round} {
            incr updates
            lassign [cells_on_failing_paths $batch] failing cells
            if {!$failing} {
                break
            }
            if {![llength $cells] || $round >= 20} {
                set cells [dict keys $batch]
            }
            foreach inst $cells {
                $inst swapMaster [lindex [dict get $batch $inst] 0]
                dict unset batch $inst
                dict set kept $inst 1
                incr back
            }
        }
        dict for {inst masters} $batch {
            lappend swaps [list [$inst getName] [[lindex $masters 0] getName] [[lindex $masters 1] getName]]
        }
        incr swapped [dict size $batch]
        puts [format "recovery: %s to %s, band from %.0f ps: %d tried, %d swapped, %d kept, %d timing updates so far" \
            $from $to $bottom [llength $band] [dict size $batch] $back $updates]
    }
    puts "recovery: swapped $swapped cells from $from to $to in $updates timing updates"
}
swap_step SL L
swap_step L R

# Report and write the swaps
set end [slacks]
set summary [open $reports/6_1_recovery.txt w]
foreach label $labels have $start floor $floors now $end {
    set line [format "%-20s start %6.1f ps, floor %6.1f ps, end %6.1f ps" $label $have $floor $now]
    puts $summary $line
    puts "recovery: $line"
}
puts $summary "swaps [llength $swaps]"
close $summary
set list [open $results/6_1_recovery_swaps.tsv w]
foreach swap $swaps {
    puts $list [join $swap "\t"]
}
close $list
puts "recovery: wrote [llength $swaps] swaps"
