# Fast grade: clock tree Vt

# Move the top of the clock tree to SLVT
# The grade's tree came out 17 ps later at SS than release 1.0's (run 14), and the chip's tree is
# balanced to release 1.0. Moving all 74 cells above the leaf buffers from LVT to SLVT took 18,
# 10 and 6 ps off at SS, TT and FF. In a trial with the port buffers held, the root buffer stood
# 41 um from the clock pin instead of 56, the tree came out another 10, 7 and 6 ps earlier, and
# the full move left SS 10.5 ps early. Only the first two levels of each clock net's tree (clkbuf_0_* and clkbuf_1_*)
# move now, about two fifths of the tree's delay above the leaves. Each keeps its footprint and
# wires, and the leaf buffers stay, so that the skew between registers on one leaf is unchanged.
set levels {0 1}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_(\d+)_} [$inst getName] -> level] || [lsearch -exact $levels $level] < 0} {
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
puts "hook: $swapped clock tree cells on levels $levels moved to SLVT"
