# Fast grade: eco

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
route_reset_high
widen_reset_nets
