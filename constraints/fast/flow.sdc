# Currant-MSU fast grade, layout constraints

source [file join [file dirname [info script]] func.sdc]

# Scan enable left free
# Release scan_en so that placement and repair also see the shift paths (QN to SI), which need hold
# buffers that function mode alone would never ask for. Sign-off holds it low by case analysis in
# func mode; the shift mode leaves it free and times it against the tester's 2 ns budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Port margin for the layout
# Sign-off's mean register clock comes out about 8 ps later than the flow's, and its input paths
# up to 14 ps slower, so the layout is built with the stream and result budgets 20 ps larger than
# the specification's.
set port_margin 20
set_input_delay {*}$outside -max [expr {400 + $port_margin}] [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max [expr {450 + $port_margin}] [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -max [expr {450 + $port_margin}] [get_ports {inter_valid inter_data[*]}]
set_input_delay {*}$outside -max [expr {500 + $port_margin}] [get_ports {wb_valid wb_data[*]}]
set_input_delay {*}$outside -max [expr {400 + $port_margin}] [get_ports res_ready]
set_output_delay {*}$outside -max [expr {400 + $port_margin}] [get_ports {res_valid res_data[*]}]

# Reset budget for the layout
# The flow reads the reset's paths to the ready outputs about 34 ps worse than sign-off does
# (run 13: -22 ps against +13.5 ps on one layout). The port buffers are held at their size from
# detailed placement on, and with the specification's 200 ps the repair stalled on these paths
# in a trial and left 160 other ends failing. The layout gives the reset 170 ps, so that the
# flow still reads these paths a few picoseconds short; sign-off times the specification's 200.
set_input_delay {*}$outside -max 170 [get_ports rst_n]
