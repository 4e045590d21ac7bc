# Spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_stage 3_3_detail_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Look up the cluster cells
set mix {}
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: $name is not in the libraries"
    }
    lappend mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: $::env(SPARE_TIE) is not in the libraries"
}

# Lay out one cluster
# The cells stand side by side in a few rows, so that a cluster takes a few microns of core.
set members [list [list tie $tie_master]]
foreach {master count} $mix {
    set kind [string tolower [regsub {_ASAP7_75t_\w+$} [$master getName] {}]]
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${kind}_$index $master]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set total_width 0
foreach member $members {
    incr total_width [[lindex $member 1] getWidth]
}
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set row_limit [expr {int(ceil(double($total_width) / $cluster_rows))}]
set offsets {}
set x 0
set line 0
set cluster_width 0
foreach member $members {
    set width [[lindex $member 1] getWidth]
    if {$x > 0 && $x + $width > $row_limit} {
        set x 0
        incr line
    }
    lappend offsets [list $x [expr {$line * $row_height}]]
    incr x $width
    set cluster_width [expr {max($cluster_width, $x)}]
}
set cluster_height [expr {($line + 1) * $row_height}]

# Collect the keep-out boxes
# Macros with their halos, and the soft blockages that hold the channels along the RAMs' pin edges.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_of {x1 y1 x2 y2} {
    foreach box $::keep_out {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

# Note the orientation of each row
set row_orient {}
foreach site_row [$block getRows] {
    dict set row_orient [[$site_row getBBox] yMin] [$site_row getOrient]
}

# Place the clusters on the grid
# Each grid cell holds one cluster at its centre, snapped to the sites. A cluster that would come
# within the clearance of a macro halo or a channel is left out.
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set clusters 0
set skipped 0
set spares {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set left [expr {[$core xMin] + $site_width *
            round((($column + 0.5) * $pitch_x - $cluster_width / 2.0) / $site_width)}]
        set bottom [expr {[$core yMin] + $row_height *
            round((($row + 0.5) * $pitch_y - $cluster_height / 2.0) / $row_height)}]
        if {![clear_of [expr {$left - $clearance}] [expr {$bottom - $clearance}] \
                [expr {$left + $cluster_width + $clearance}] [expr {$bottom + $cluster_height + $clearance}]]} {
            incr skipped
            continue
        }
        set prefix [format "spare_c%02d_r%02d" $column $row]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach member $members offset $offsets {
            lassign $member kind master
            lassign $offset dx dy
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            set y [expr {$bottom + $dy}]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation [expr {$left + $dx}] $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
        }
        incr clusters
    }
}
puts "spares: $clusters clusters of [llength $members] cells, $skipped grid points left out near macros and channels"

# Protect the gates
# The flops are left without dont_touch, because the tree builder stops on a dont_touch flop
# (ODB-0370) once an ECO has put it on the clock. With their clock tied low, no repair touches them.
set flops 0
foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
        incr flops
    } else {
        $inst setDoNotTouch 1
    }
}
puts "spares: [llength $spares] cells, $flops of them flops"

# Legalize
global_connect
detailed_placement
check_placement -verbose

# Check and save
check_supplies
report_design_area
write_stage 3_5_spares
write_def $results/3_5_spares.def
write_verilog $results/3_5_spares.v
