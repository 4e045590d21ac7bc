# Currant-MSU fast grade, layout constraints

source [file join [file dirname [info script]] func.sdc]

# Scan enable left free
# Release scan_en so that placement and repair also see the shift paths (QN to SI), which need hold
# buffers that function mode alone would never ask for. Sign-off holds it low by case analysis in
# func mode; the shift mode leaves it free and times it against the tester's 2 ns budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
