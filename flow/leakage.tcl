# Standard-cell leakage at TT

# Set up the session as the grade's Vt stage did
# The layout constraints, the extracted wires and the three corners are those of the stage that
# reported the grade's 78.36 uW, so that figures before and after the recovery count alike.
source [file join [file dirname [info script]] common.tcl]
read_db $::env(LEAKAGE_ODB)
read_tree_constraints $::env(FLOW_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(LEAKAGE_SPEF)
}

# Write the totals and every instance's power
set out $::env(LEAKAGE_OUT)
report_power -corner tt -digits 6 > $out.total.txt
report_power -corner tt -digits 6 -instances [get_cells *] > $out.instances.txt
puts "leakage: wrote $out.total.txt and $out.instances.txt"
