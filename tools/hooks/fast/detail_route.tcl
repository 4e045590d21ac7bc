# Fast grade: detail route

source [file join [file dirname [info script]] reset_ports.tcl]
route_reset_high
widen_reset_nets
