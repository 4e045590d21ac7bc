# Leakage recovery: final layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(RECOVERY_START)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the swaps
# Each line names an instance, the master it has in the grade and the master of its new Vt. A
# master that is not the grade's, or a new master of another footprint, stops the stage.
set list [open $results/6_2_recovery_swaps.tsv]
set count 0
set held_swaps {}
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "recovery: $name is not a $old in the grade"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
        error "recovery: no master $new"
    }
    set before [$inst getMaster]
    if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} {
        error "recovery: $new has another footprint than $old"
    }
    # Lift a port buffer's dont_touch for its swap, and set it again.
    set held [$inst isDoNotTouch]
    if {$held} {
        $inst setDoNotTouch 0
        lappend held_swaps $name
    }
    $inst swapMaster $master
    $inst setDoNotTouch $held
    incr count
}
close $list
puts "recovery: applied $count swaps, [llength $held_swaps] of them to cells held at their size: [join $held_swaps { }]"

# Give fill and decap the Vt of their neighbours
# The flow fills each gap with the Vt of the cell on its left, so each fill and decap cell takes
# the Vt of the nearest cell to its left in its row that is neither. Rows are told apart by the
# cells' boxes, because a flipped cell's origin lies on another edge.
set rows {}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
}
set refilled 0
dict for {y cells} $rows {
    set flavour ""
    foreach entry [lsort -integer -index 0 $cells] {
        set inst [lindex $entry 1]
        set name [[$inst getMaster] getName]
        if {![regexp {^(\w+_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
            continue
        }
        if {![regexp {^(FILLER|DECAP)} $name]} {
            set flavour $vt
        } elseif {$flavour ne "" && $vt ne $flavour} {
            set target [$db findMaster ${stem}${flavour}]
            if {$target eq "NULL"} {
                error "recovery: no ${stem}${flavour} for [$inst getName]"
            }
            $inst swapMaster $target
            incr refilled
        }
    }
}
puts "recovery: $refilled fill and decap cells take the Vt of their neighbours"

# Check the layout
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "final: [count_markers $reports/6_final_drc.rpt] routing violations"

# Write the results
write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
report_design_area
