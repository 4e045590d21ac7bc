# Flow checks

# Check supply pins
# Every supply pin of every instance must be on its net. Once cells are legal on their rows,
# each supply net must also form one connected grid.
proc check_supplies {{legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins are not connected"
    }
    if {$legal} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
    puts "check: every supply pin is connected"
}

# Check macro placement
# Each macro must be fixed, inside the core, on the 0.048 um track grid in y, turned R0 or MY
# only (the pins are on one M4 edge), and clear of every other macro by two halos.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round(2 * $::env(MACRO_HALO) * $dbu)}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "check: macro $name is turned [$inst getOrient]"
            incr faults
        }
        lassign $corners x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            puts "check: macro $name leaves the core"
            incr faults
        }
        if {$y1 % round(0.048 * $dbu)} {
            puts "check: macro $name is off the M4 track grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 + $halo && $ox1 < $x2 + $halo && $y1 < $oy2 + $halo && $oy1 < $y2 + $halo} {
                puts "check: macros $name and $other_name are closer than two halos"
                incr faults
            }
        }
        lappend boxes [concat [list $name] $corners]
    }
    if {$faults} {
        error "check: $faults macro placement faults"
    }
    puts "check: [llength $boxes] macros legally placed"
}

# Check that every endpoint is timed
proc check_endpoints {} {
    set report [file join $::reports unconstrained.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "check: unconstrained endpoints or unclocked registers, see $report"
    }
    puts "check: every endpoint is constrained"
}

# Count the markers of a router report
proc count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
