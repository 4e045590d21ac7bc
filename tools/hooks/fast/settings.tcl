# Repair settings of the fast grade

# Raise the effort
# The grade closes 833 ps on release 1.0's outline, so repair must spend its time rather than area.
set_effort high

# Keep every port buffer
# Sign-off wants a buffer at each port, and repair may otherwise take out one that does not pay.
set_opt_config -keep_port_buffers 1

# Widen long late wires
# Repair on global routes may give a long late net up to four times the least width from M4 up,
# which the reset's 230 um runs to the west pins need.
set_opt_config -wide_late_nets 4
