# Hold padding on the stream inputs

# Pad each data input ahead of its skid registers
# Each data bit reaches its two skid registers through the mux that the port's valid selects,
# and hold repair pads the register's D pin behind that mux, which delays the valid's path to
# all 128 enables as well. Padding the data bit's own net instead leaves the valid's path free.
# The pads go in front of the net's loads, behind the port buffer, which is held from detailed
# placement on.
# The pads are SLVT, whose delay grows least from FF to SS, because the data's own setup at SS
# pays for each picosecond of hold that they add at FF.
proc pad_stream_inputs {patterns target most cell} {
    set added 0
    set ports 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            incr ports
            for {set round 0} {$round < $most} {incr round} {
                set paths [find_timing_paths -from $port -path_delay min -corner ff]
                if {![llength $paths] || [get_property $paths slack] >= $target} {
                    break
                }
                set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
                set buffer [lindex [get_cells -of_objects $driver] 0]
                if {![get_property $buffer is_buffer]} {
                    set net [get_nets -of_objects $port]
                } else {
                    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
                }
                set name [string map {[ _ ] _} [get_full_name $port]]
                set loads [get_pins -of_objects $net -filter "direction == input"]
                insert_buffer -buffer_cell $cell -load_pins $loads \
                    -buffer_name hold_${name}_$round -net_name hold_${name}_$round
                incr added
            }
        }
    }
    puts "hook: $added hold buffers on $ports stream data inputs, aimed at [format %.1f $target] ps at FF"
}
