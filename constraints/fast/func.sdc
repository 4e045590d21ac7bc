# Currant-MSU fast grade, function mode

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift off
# Hold scan_en low, because function mode never shifts and the clock gates then follow their own enables.
set_case_analysis 0 [get_ports scan_en]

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

# Commands and configuration, west
set_input_delay {*}$outside -max 400 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Source pixels, west
set_input_delay {*}$outside -max 450 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# Inter prediction, west
set_input_delay {*}$outside -max 450 [get_ports {inter_valid inter_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {inter_valid inter_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports inter_ready]
set_output_delay {*}$outside -min 0 [get_ports inter_ready]

# Reconstruction writeback, south
set_input_delay {*}$outside -max 500 [get_ports {wb_valid wb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports wb_ready]
set_output_delay {*}$outside -min 0 [get_ports wb_ready]

# Result records, east
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Reset
# The reset leaves the SoC's synchronizer 200 ps after the clock. It also passes one AND gate to every
# ready and to res_valid (forced low in reset), so those port-to-port paths are held by this delay and
# the output's own budget: 833 - 30 - 200 - 500 leaves 103 ps to wb_ready, the tightest.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends
# Time scan_in and scan_out here too, because the scan flops check SI against the clock in every mode.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
