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

# Take the buffers off the reset's outputs
# Each of these outputs is driven by the reset's AND gate, which drives the port's 10 fF faster
# than the gate and a port buffer together. An empty list would strip every buffer in the design.
proc unbuffer_reset_outputs {} {
    set buffers {}
    foreach port [get_ports {cmd_ready src_ready inter_ready wb_ready res_valid}] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer]} {
                lappend buffers [get_full_name $cell]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "hook: [llength $buffers] port buffers taken off the reset's outputs: [join $buffers {, }]"
}
