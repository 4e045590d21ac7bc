# Routed timing ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 5_2_route
read_tree_constraints $::env(FLOW_SDC)
set_wire_parasitics
extract_wires 5_3_eco_before
set_dont_use $::env(DONT_USE_CELLS)
run_hook eco
set block [ord::get_db_block]

# Count what is left to fix
# Slack under the repair margins counts, because sign-off extracts the wires afresh.
proc open_items {} {
    set items {}
    foreach corner $::corners {
        if {[worst_slack -max -corner $corner] < $::env(SETUP_SLACK_MARGIN)} {
            lappend items setup
        }
        if {[worst_slack -min -corner $corner] < $::env(HOLD_SLACK_MARGIN)} {
            lappend items hold
        }
    }
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
        lappend items limits
    }
    return [lsort -unique $items]
}
write_timing_summary 5_3_eco_before
set items [open_items]
if {![llength $items]} {
    puts "eco: nothing to fix"
    write_stage 5_3_eco
    write_verilog $results/5_3_eco.v
    exit
}
puts "eco: fixing [join $items {, }]"

# Note each cell's place and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
}
set pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# Repair only what fails
# A repair that is not needed would resize cells all over the routed layout.
remove_fillers
global_route -start_incremental
if {"limits" in $items} {
    repair_design
}
if {"setup" in $items} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {"hold" in $items} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Legalize new and resized cells only
# Cells that kept their place and footprint are locked, so that their wires stay valid. A swap
# of Vt alone keeps the footprint.
proc unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $::places $name] &&
          [dict get $::places $name] eq [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]}
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Unroute the nets that changed
# A net whose pins changed, or whose cells moved or changed footprint, loses its wires, so that
# the router lays it again.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {!$changed && ![unchanged [$iterm getInst]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
}
puts "eco: $touched nets to route again"

# Route again
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
detailed_route -check_only -output_drc $reports/5_3_eco_check.rpt
puts "eco: [count_markers $reports/5_3_eco_check.rpt] routing violations left"

# Report and save
extract_wires 5_3_eco
write_timing_summary 5_3_eco
set items [open_items]
puts "eco: left open: [expr {[llength $items] ? [join $items {, }] : {nothing}}]"
check_supplies
write_stage 5_3_eco
write_verilog $results/5_3_eco.v
