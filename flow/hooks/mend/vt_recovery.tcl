# Mended layout: clock tree Vt

# Bring the registers' clock to release 1.0's arrival
# The chip's tree is balanced to release 1.0, and the tree builder's result moves by several
# picoseconds with every change of the netlist. The top levels of the tree drive every sink,
# registers, RAMs and clock gates alike, so a change of their Vt moves all sinks together, more
# at SS than at FF. The hook times the register clock pins' mean arrival at each corner, tries
# the buffers of the top one, two and three levels in RVT and in SLVT, and keeps the choice,
# none included, whose worst distance from release 1.0's arrival over the corners is least.
# Each swap keeps the cell's footprint and wires. MEND_CLOCK_TARGET gives release 1.0's mean
# arrival in ps for each corner, timed the same way.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc tree_levels {block depth_limit} {
    set levels {}
    set nets [list [[$block findBTerm clk] getNet]]
    for {set depth 1} {$depth <= $depth_limit} {incr depth} {
        set next {}
        set cells {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![get_property [sta::db_inst_to_sta $inst] is_buffer]} {
                    continue
                }
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        lappend levels $cells
        set nets $next
    }
    return $levels
}

proc distance {} {
    set worst 0.0
    set line {}
    foreach {corner target} $::env(MEND_CLOCK_TARGET) {
        set offset [expr {[mean_clock_arrival clk $corner] - $target}]
        lappend line [format "%s %+.1f" $corner $offset]
        set worst [expr {max($worst, abs($offset))}]
    }
    return [list $worst [join $line ", "]]
}

proc swap_all {cells flavour} {
    foreach inst $cells {
        regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> stem
        set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "hook: no $flavour master for [$inst getName]"
        }
        $inst swapMaster $master
    }
}

set levels [tree_levels $block 3]
lassign [distance] best_worst line
puts "hook: clock tree as built: $line ps from release 1.0's arrival"
set best [list 0 L]
foreach depth {1 2 3} {
    set cells [concat {*}[lrange $levels 0 $depth-1]]
    foreach flavour {R SL} {
        swap_all $cells $flavour
        lassign [distance] worst line
        puts "hook: top $depth levels ([llength $cells] cells) in $flavour: $line ps"
        if {$worst < $best_worst} {
            set best_worst $worst
            set best [list $depth $flavour]
        }
        swap_all $cells L
    }
}
lassign $best depth flavour
if {$depth > 0} {
    swap_all [concat {*}[lrange $levels 0 $depth-1]] $flavour
}
lassign [distance] worst line
puts "hook: kept the top $depth levels in $flavour: $line ps from release 1.0's arrival"
