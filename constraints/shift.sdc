# Currant-MSU scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# Derate the fakeram macros by 10% because the kit gives them only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_128x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ends
# The tester drives and samples the chains 2000 ps (a fifth of the shift period) either side of the edge.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# Leave scan_en free and time it like the chain ends, because the tester raises it before the first
# shift edge and drops it before the capture edge. Its tree to every SE pin and clock-gate test
# enable is then checked for setup and hold against the shift clock at every corner.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Stream interfaces
# Keep the functional ports at the same fifth of the period, so that no path is left untimed while shifting.
set stream_inputs [get_ports {cmd_valid cmd_data[*] src_valid src_data[*] inter_valid inter_data[*] wb_valid wb_data[*] res_ready}]
set stream_outputs [get_ports {cmd_ready src_ready inter_ready wb_ready res_valid res_data[*]}]
set_input_delay {*}$outside -max 2000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 2000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
