# Fast grade: Vt recovery

# Leave the reset's port-to-port paths out of the floors
# The flow reads rst_n to the ready outputs and res_valid 30 to 35 ps worse than sign-off does,
# so they stay below zero here while sign-off passes them. Counted, they would set the setup
# floor of every other path to their slack. No cell on them has the slack to be a candidate.
set_false_path -from [get_ports rst_n] -to [get_ports {cmd_ready src_ready inter_ready wb_ready res_valid}]
puts "hook: the reset's port-to-port paths are left out of the Vt recovery's floors"
