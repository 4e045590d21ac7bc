# Timing model of one corner

source [file join [file dirname [info script]] common.tcl]
set corner [lindex $corners 0]
set work $results/views_work
load_stage 6_final
read_tree_constraints $work/currant_msu_func_model.sdc
set_wire_parasitics
extract_wires views_work/$corner

# Measure the mean clock arrival
# Sign-off's own helper gives the mean register arrival that the port budgets count from.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk]
puts [format "views: mean clock arrival at %s is %.2f ps from the clock pin" $corner $mean]
set handle [open $work/currant_msu_$corner.clock w]
puts $handle [format "mean_clock_arrival %.3f" $mean]
close $handle

# Write the model
write_timing_model -library_name currant_msu_$corner -cell_name currant_msu $work/currant_msu_$corner.lib
