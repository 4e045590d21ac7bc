# Abstract and netlist

source [file join [file dirname [info script]] common.tcl]
set work $results/views_work
file mkdir $work
load_stage 6_final

# Write the abstract
# Shapes grow until they merge, so the obstructions cover every layer where the block has metal.
write_abstract_lef $work/currant_msu.lef

# Find the physical-only cells
# Taps, fill and decaps are the masters without a signal pin.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $name
    }
}
set physical [lsort $physical]
puts "views: leaving out [llength $physical] physical-only masters: [join $physical { }]"

# Write the netlist
write_verilog -remove_cells $physical $work/currant_msu.v
