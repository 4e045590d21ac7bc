# Leakage recovery: swapped layout for the checks

# Read the grade
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(RECOVERY_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the swaps that stand and write the layout
set list [open $::env(RESULTS_DIR)/6_2_recovery_swaps.tsv]
set count 0
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "recovery: $name is not a $old in the grade"
    }
    $inst swapMaster [$db findMaster $new]
    incr count
}
close $list
write_def $::env(RESULTS_DIR)/6_2_round.def
puts "recovery: applied $count swaps and wrote 6_2_round.def"
