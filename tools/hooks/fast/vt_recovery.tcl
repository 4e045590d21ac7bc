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

# Slow the stream data's hold pads where hold is short
# The stage reads its constraints before the wires are extracted, so the port budgets' reference
# register is chosen on unextracted arrivals, and the stream data's hold at FF read up to 11 ps
# better than at sign-off (run 15: inter_data[3] +16.8 ps against +5.8 ps). Read again behind
# the extracted wires, as the views are timed, it read +6.7 ps. Each input under 9 ps then has
# its SLVT and LVT hold pads moved to RVT one at a time, until it reaches 9 ps or has none
# left; a swap keeps the pad's footprint and wires.
read_tree_constraints $::env(FLOW_SDC)
foreach corner $::corners {
    read_spef -corner $corner $::results/5_4_vt_recovery.spef
}
proc hold_at_ff {port} {
    set paths [find_timing_paths -from $port -path_delay min -corner ff]
    if {![llength $paths]} {
        error "hook: no hold path from [get_full_name $port]"
    }
    get_property $paths slack
}
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold_(\w+?_)_\d+$} [$inst getName] -> name]} {
        dict lappend pads $name $inst
    }
}
set slowed 0
set ports 0
set worst {}
foreach port [get_ports {src_data* inter_data* wb_data*}] {
    set slack [hold_at_ff $port]
    if {$slack >= 9} {
        continue
    }
    incr ports
    set name [string map {[ _ ] _} [get_full_name $port]]
    foreach inst [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}] {
        if {$slack >= 9} {
            break
        }
        if {[regexp {^(\w+)_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> stem]} {
            $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
            incr slowed
            set slack [hold_at_ff $port]
        }
    }
    lappend worst $slack
}
puts [format "hook: %d SLVT and LVT hold pads moved to RVT on %d stream data inputs under 9 ps of hold at FF; least hold now %s ps" \
    $slowed $ports [expr {[llength $worst] ? [format %.1f [tcl::mathfunc::min {*}$worst]] : "-"}]]
