# Clock tree check case: skewed tree

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay -clock clk 0 [get_ports q]
