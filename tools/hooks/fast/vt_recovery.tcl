# Fast grade: clock tree Vt

# Move the upper clock tree to SLVT
# The grade's tree came out 17 ps later at SS than release 1.0's, and the chip's tree is balanced
# to release 1.0. The root, trunk and clock gate cells, all above the leaf buffers, go from LVT
# to SLVT, which keeps each cell's footprint and wires; the leaf buffers stay, so that the skew
# between the registers that share a leaf does not change.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {(![string match clkbuf* $name] && ![string match *u_icg $name]) || [string match *leaf* $name]} {
        continue
    }
    if {[regexp {^(\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> stem]} {
        set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
            $inst swapMaster $faster
            incr swapped
        }
    }
}
puts "hook: $swapped clock tree cells above the leaf buffers moved to SLVT"
