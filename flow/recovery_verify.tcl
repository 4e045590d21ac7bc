# Leakage recovery: check of the swapped layout at one corner

# Time the swapped layout afresh
# The timer maps a swapped cell's arcs by position, and a full adder taken from LVT to RVT by
# swapMaster read its CON to SN arc at 22.1 ps where a session that reads the swapped layout
# from its DEF reads 33.2 ps, as the sign-off does. Each round therefore reads the layout that
# the swaps give, in one session a corner, because the stage's timing then reads every endpoint
# as the sign-off does (run 17) and a fast corner loaded beside the slow one misreads hold.
source [file join [file dirname [info script]] recovery_session.tcl]
set block [ord::get_db_block]
if {[llength $corners] != 1} {
    error "recovery: the check times one corner a session, not $corners"
}
set corner [lindex $corners 0]

# Read the swaps
# A cell taken from SLVT to LVT and then to RVT has two lines, and ends at the second's master.
set last {}
set list [open $results/6_2_recovery_swaps.tsv]
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] name old new
    dict set last $name $new
}
close $list
set swapped {}
dict for {name new} $last {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
        error "recovery: $name is not a $new in the swapped layout"
    }
    dict set swapped $inst 1
}

# Find the swapped cells on paths under a floor
# Setup at SS keeps the floors that the swap stage set from the grade, and hold at FF keeps its
# goal plus the correlation's gap.
set handle [open $reports/6_1_recovery.txt]
set floors [regexp -all -inline {floor +(-?[\d.]+) ps} [read $handle]]
close $handle
lassign [lmap {match value} $floors { set value }] every input output
if {![string is double -strict $output]} {
    error "recovery: no setup floors in $reports/6_1_recovery.txt"
}
set hold [expr {$::env(RECOVERY_HOLD_FLOOR) + $::env(RECOVERY_GAP_HOLD)}]
set inputs [get_ports {cmd_* src_* inter_* wb_* res_ready}]
switch $corner {
    ss {
        set checks [list "setup at SS" $every {-path_delay max} \
                        "setup at SS from inputs" $input [list -from $inputs -path_delay max] \
                        "setup at SS to outputs" $output [list -to [all_outputs] -path_delay max]]
        set side max
    }
    ff {
        set checks [list "hold at FF" $hold {-path_delay min}]
        set side min
    }
    default {
        error "recovery: the check times SS or FF, not $corner"
    }
}
set count 0
set found {}
foreach {label floor query} $checks {
    # Read each path before the next query, which frees the paths of this one.
    set paths [find_timing_paths {*}$query -corner $corner -group_path_count 500 -endpoint_path_count 1 \
                   -slack_max [expr {$floor - 0.001}]]
    puts "recovery: [llength $paths] paths under $floor ps, $label"
    incr count [llength $paths]
    foreach path $paths {
        foreach inst [path_cells $path] {
            if {[dict exists $swapped $inst]} {
                dict set found [$inst getName] 1
            }
        }
    }
}
puts [format "recovery: worst %s slack at %s %.1f ps" [dict get {max setup min hold} $side] \
          [string toupper $corner] [worst_slack -$side -corner $corner]]
if {$count && ![dict size $found]} {
    error "recovery: $count paths under their floors with no swapped cell to take back"
}

# List the cells to take back to the grade's Vt
set list [open $results/6_2_back_$corner.txt w]
foreach name [lsort [dict keys $found]] {
    puts $list $name
}
close $list
puts "recovery: [dict size $found] cells to take back at [string toupper $corner]"
