# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 3_5_spares
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# Find the macro clock pins
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin is_register_clock]} {
            lappend macro_clocks [sta::sta_to_db_pin $pin]
        }
    }
}
set clock_net [sta::sta_to_db_net [get_nets -of_objects [get_ports clk]]]
puts "cts: [llength $macro_clocks] macro clock pins"

# Take the macros off the tree
# The tree builder would give the RAMs a tree of their own, balanced to the registers, and their
# 50 ps of hold would then cost several buffers on each of about 1,200 inputs.
foreach iterm $macro_clocks {
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [[$iterm getInst] getName] is clocked by [[$iterm getNet] getName], not by the free-running clock"
    }
    $iterm disconnect
}

# Build the tree
# Buffers only, so that every net of the tree carries the clock upright and can take a macro later.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -no_inverters \
    -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $reports/4_1_cts.txt

# Keep the root buffer near the clock pin
# The wire from the pin to the root carries the chip's clock slew, and the timing model of the
# block reads a long one differently from the block's own timing. Where a grade sets
# CLOCK_ROOT_MAX_DISTANCE (um), a root buffer further from the pin than that moves straight
# toward it, to that distance; the legalization below gives it its row.
if {[info exists ::env(CLOCK_ROOT_MAX_DISTANCE)]} {
    set port [$block findBTerm clk]
    set pin_box [$port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set limit [expr {$::env(CLOCK_ROOT_MAX_DISTANCE) * [$block getDbUnitsPerMicron]}]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set root [$iterm getInst]
        lassign [$root getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $limit} {
            set share [expr {$limit / double($distance)}]
            set new_x [expr {round($pin_x + ($x - $pin_x) * $share)}]
            set new_y [expr {round($pin_y + ($y - $pin_y) * $share)}]
            $root setLocation $new_x $new_y
            puts [format "cts: root buffer %s moved from %.1f to %.1f um of the clock pin" [$root getName] \
                [expr {$distance / double([$block getDbUnitsPerMicron])}] $::env(CLOCK_ROOT_MAX_DISTANCE)]
        }
    }
}
estimate_parasitics -placement

# Collect the free-running part of the tree
# Walk from the port through the tree's buffers. Clock gates end the walk, so every net found
# carries the ungated clock.
# A net that drives no tree buffer is a leaf of the tree.
set tree_nets [list $clock_net]
set tree_leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![get_property [sta::db_inst_to_sta $inst] is_buffer]} {
            continue
        }
        set leaf 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
            }
        }
    }
    if {$leaf} {
        lappend tree_leaves $net
    }
}

# Measure the register clock
worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && ![get_property [get_cells -of_objects $pin] is_macro]} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
set register_mean [expr {$total / $count}]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
puts [format "cts: %d register clock pins, mean late arrival %.1f ps, macros aimed at %.1f ps" \
    $count $register_mean $target]

# Hang each macro on the tree
# Each RAM gets a buffer of its own beside its clock pin (25 fF). The buffer is tried on the
# nearest tree nets whose drivers switch before the aim, and stays on the one that brings the
# RAM's clock closest to it. The RAM then sees its clock some way ahead of the registers that
# feed it, which meets its 50 ps of hold. Its read path has hundreds of picoseconds to spare,
# and only setup into the RAM pays for the lead.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc macro_arrival {iterm} {
    estimate_parasitics -placement
    worst_slack -max
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]

# Keep the macros on the leaves of the tree
# A macro's branch on a net above the leaves loads the path to every register below it, and a
# branch of 100 um or more there delays them all. Where a grade sets MACRO_CLOCK_LEAVES_ONLY to
# 1, only the tree's leaf nets may take a macro.
# The nearest leaves are tried whatever their drivers' arrival, since a leaf's driver switches
# close to the registers' mean.
set leaves_only [expr {[info exists ::env(MACRO_CLOCK_LEAVES_ONLY)] && $::env(MACRO_CLOCK_LEAVES_ONLY)}]
set candidates [expr {$leaves_only ? $tree_leaves : $tree_nets}]
foreach iterm $macro_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $halo}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo}]
    }

    # Rank the early tree nets by distance
    set ranked {}
    foreach net $candidates {
        set driver [driver_of $net]
        if {$driver eq "NULL"
            || (!$leaves_only && [get_property [sta::db_to_sta_pin $driver] arrival_max_rise] > $target)} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend ranked [list [expr {abs($driver_x - $buffer_x) + abs($driver_y - $y)}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 $::env(MACRO_CLOCK_TRIES)-1]
    if {![llength $ranked]} {
        set ranked [list [list 0 $clock_net]]
    }

    # Put in the buffer and try each net
    # The net that brings the clock in closest to the aim, and not after it, wins, or else the earliest.
    $iterm connect [lindex $ranked 0 1]
    set label [string map {. _} [string range $name 0 [string last . $name]-1]]
    set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
        -load_pins [list [get_pins $name/[[$iterm getMTerm] getName]]] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_$label -net_name clknet_$label]
    set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
    set buffer_input [sta::sta_to_db_pin $input]
    set best {}
    foreach entry $ranked {
        lassign $entry distance net
        $buffer_input disconnect
        $buffer_input connect $net
        set arrival [macro_arrival $iterm]
        set score [expr {$arrival <= $target ? $target - $arrival : 1e12 + $arrival}]
        if {![llength $best] || $score < [lindex $best 0]} {
            set best [list $score $net $arrival $distance]
        }
    }
    lassign $best score net arrival distance
    $buffer_input disconnect
    $buffer_input connect $net
    puts [format "cts: %s hung on %s, %.1f um from its driver, clock at %.1f ps" \
        $name [$net getName] [expr {$distance / double($dbu)}] $arrival]
}

# Legalize the tree
detailed_placement
check_placement -verbose
global_connect

# Report the tree
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach iterm $macro_clocks {
    puts [format "cts: %s clock arrives at %.1f ps" [[$iterm getInst] getName] \
        [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]]
}

check_supplies
write_stage 4_1_cts
write_verilog $results/4_1_cts.v
