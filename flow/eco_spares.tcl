# Revision 1: spare cells joined and routed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RELEASE_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
# Each line is a list: a gate (cell, output net, output pin, register joined, input pins and nets)
# or a changed register pin (register, pin, old net, new net).
set gates {}
set changes {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] "\n"] {
    switch [lindex $line 0] {
        gate {
            lassign $line - cell output output_pin joins inputs
            lappend gates [dict create cell $cell output $output output_pin $output_pin joins $joins inputs $inputs]
        }
        change {
            lassign $line - register pin old_net new_net
            lappend changes [dict create register $register pin $pin old_net $old_net new_net $new_net]
        }
        "" {}
        default {
            error "eco: unreadable plan line: $line"
        }
    }
}
close $file
if {![llength $gates] || ![llength $changes]} {
    error "eco: the plan holds no gate or no change"
}

# Note each net's pins before the change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Find the free spares
# A spare is free while every input sits on its cluster's tie net.
proc tie_net {inst} {
    set name [$inst getName]
    regexp {^(spare_c\d+_r\d+)_} $name -> cluster
    return [[ord::get_db_block] findNet ${cluster}_low]
}
proc is_free {inst} {
    set tie [tie_net $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

# Find where a gate's logic lies
# A gate that drives a register's D input is aimed at that register: the released D logic sits
# beside it and arrives last, so its wires to the spare and back cost time. Any other gate is aimed
# at the drivers of its inputs, so that the released nets that it reads gain only short branches.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Join each planned gate
set record [open $reports/3_spares.txt w]
puts $record [format "%-28s %-22s %-14s %9s  %s" spare cell cluster distance joins]
set touched {}
set new_nets {}
set used_cells {}
set clusters_used {}
foreach gate $gates {
    set cell [dict get $gate cell]
    set inputs [dict get $gate inputs]
    set output [dict get $gate output]

    # Locate the logic it joins
    set points {}
    dict for {pin net_name} $inputs {
        if {$net_name eq "tie"} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: net $net_name is not in the layout"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [pin_center $iterm]
            }
        }
    }
    foreach change $changes {
        if {[dict get $change new_net] eq $output} {
            set register [$block findInst [dict get $change register]]
            set points [list [pin_center [$register findITerm [dict get $change pin]]]]
        }
    }
    if {![llength $points]} {
        error "eco: nothing locates the gate that drives $output"
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Take the nearest free spare of the type
    # A cluster that already serves the same register is taken if its spare lies at most
    # ECO_CLUSTER_SLACK further away, so that fewer tie nets change.
    set best NULL
    set best_distance 0
    set near NULL
    set near_distance 0
    set joins [dict get $gate joins]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $cell || ![is_free $inst]} {
            continue
        }
        lassign [pin_center [lindex [$inst getITerms] 0]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
        regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> inst_cluster
        if {[dict exists $clusters_used $joins] && $inst_cluster in [dict get $clusters_used $joins]
                && ($near eq "NULL" || $distance < $near_distance)} {
            set near $inst
            set near_distance $distance
        }
    }
    if {$near ne "NULL" && $near_distance <= $best_distance + round($::env(ECO_CLUSTER_SLACK) * $dbu)} {
        set best $near
        set best_distance $near_distance
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $cell is left"
    }
    set tie [tie_net $best]
    lappend touched [$tie getName]
    regexp {^(spare_c\d+_r\d+)_} [$best getName] -> cluster
    dict lappend clusters_used $joins $cluster

    # Take the inputs off the tie net and join them
    # Spare gates are dont_touch, so that repair leaves them alone. The mark is lifted for the
    # edit and set again after it.
    $best setDoNotTouch 0
    dict for {pin net_name} $inputs {
        set iterm [$best findITerm $pin]
        if {$net_name eq "tie"} {
            continue
        }
        set net [$block findNet $net_name]
        $iterm disconnect
        $iterm connect $net
        lappend touched $net_name
    }

    # Drive the new net
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    [$best findITerm [dict get $gate output_pin]] connect $net
    $best setDoNotTouch 1
    lappend new_nets $output
    lappend touched $output
    lappend used_cells [$best getName]
    puts $record [format "%-28s %-22s %-14s %7.2f um  %s" [$best getName] $cell $cluster \
        [expr {double($best_distance) / $dbu}] [dict get $gate joins]]
    puts "eco: [$best getName] ($cell, cluster $cluster) joins [dict get $gate joins], [format %.2f [expr {double($best_distance) / $dbu}]] um from its logic"
}

# Move each changed register pin to its new net
foreach change $changes {
    set register [$block findInst [dict get $change register]]
    set iterm [$register findITerm [dict get $change pin]]
    set old [$iterm getNet]
    if {[$old getName] ne [dict get $change old_net]} {
        error "eco: [dict get $change register]/[dict get $change pin] is on [$old getName], not [dict get $change old_net]"
    }
    $iterm disconnect
    $iterm connect [$block findNet [dict get $change new_net]]
    lappend touched [$old getName]
    puts "eco: [dict get $change register]/[dict get $change pin] moved from [$old getName] to [dict get $change new_net]"
}
set touched [lsort -unique $touched]
close $record
write_db $results/3_spares_joined.odb

# Check that only the planned nets changed
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
if {[lsort $changed] ne $touched} {
    error "eco: nets changed ([lsort $changed]) differ from the planned ones ($touched)"
}
puts "eco: [llength $touched] nets changed: [join $touched {, }]"
set highlight [open $results/3_spares_highlight.json w]
puts $highlight [format "{\"cells\": \[%s\], \"nets\": \[%s\]}" \
    [join [lmap name $used_cells {format "\"%s\"" $name}] ", "] \
    [join [lmap name $touched {format "\"%s\"" [string map {\\ \\\\} $name]}] ", "]]
close $highlight

# Route the changed nets again
# Only these nets lose their wires, and they are laid on M2 to ECO_TOP_LAYER, so that the masks
# above it stay as released. The detailed router lays anew every net that has a wire above its top
# layer, so every other net is marked special while it runs: its wires then stand as they are.
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $touched} {
        $net setSpecial
        lappend held $net
    }
}
puts "eco: [llength $held] nets held as they are"
detailed_route -output_drc $reports/3_spares_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
foreach net $held {
    $net clearSpecial
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -check_only -output_drc $reports/3_spares_check.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "eco: [count_markers $reports/3_spares_check.rpt] routing violations left"

# Report and save
foreach name $touched {
    set net [$block findNet $name]
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
    }
    puts [format "eco: net %-24s %3d pins, %7.2f um routed" $name [llength [$net getITerms]] $length]
}
extract_wires 3_spares
write_timing_summary 3_spares
write_stage 3_spares
