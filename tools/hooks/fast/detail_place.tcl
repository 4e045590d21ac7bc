# Fast grade: detail place

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
route_reset_high
