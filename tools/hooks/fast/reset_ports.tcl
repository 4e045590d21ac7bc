# Reset paths to the ports

# Find the reset's nets to the ports
# The reset reaches every ready and res_valid through one gate, so each of these port-to-port
# paths has only what the reset's and the output's budgets leave of the period.
proc reset_port_nets {} {
    set ahead {}
    foreach pin [get_fanin -to [get_ports {cmd_ready src_ready inter_ready wb_ready res_valid}]] {
        dict set ahead [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [get_fanout -from [get_ports rst_n]] {
        if {[dict exists $ahead [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return [get_nets -of_objects $pins]
}

# Route them on M6 and M7
# The upper layers have a third of the resistance of M2 to M4, and the reset crosses up to 230 um
# of the die to the source and inter pins on the west edge.
proc route_reset_high {} {
    set nets [reset_port_nets]
    set_net_routing -layers M6-M7 $nets
    puts "hook: [llength $nets] reset nets to the ports routed on M6 and M7"
}

# Widen the reset's wires
# A rule of three widths and double spacing from M4 up cuts the resistance of the long runs to
# the west and east pins to a third. Nets that repair adds behind new buffers get it at the next
# stage.
proc widen_reset_nets {} {
    if {[[ord::get_db_block] findNonDefaultRule reset_wide] eq "NULL"} {
        create_ndr -name reset_wide -width {M4:M7 *3} -spacing {M4:M7 *2}
    }
    set nets [reset_port_nets]
    foreach net $nets {
        assign_ndr -ndr reset_wide -net [get_full_name $net]
    }
    puts "hook: [llength $nets] reset nets to the ports routed three times as wide"
}
