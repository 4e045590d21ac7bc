# Currant-MSU sign-off settings of every layout
# Every configuration includes this file. $src is the folder of the sources that the layout
# implements. The modes and the grid's feed points differ between speed grades, so they stand
# in a file of each grade.

# Macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macro_models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Budgets of the ports that the specification leaves to the project
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Idle clock-gate check
# The specification's idle rule is about which clocks run, which the ports cannot show. This
# bench binds a monitor to every clock-gate cell and fails on a gated edge while the unit must
# be idle, in the idle window and after each one-cycle reset of reset_gates.
[[extra_bench]]
top = "currant_msu_tb"
files = ["$src/tb/currant_msu_tb_pkg.sv", "$src/tb/msu_stream_driver.sv", "$src/tb/msu_result_monitor.sv", "$src/tb/msu_port_checker.sv", "$src/tb/msu_gate_monitor.sv", "$src/tb/currant_msu_tb.sv"]
plusargs = ["+test=idle +watch_gates", "+test=reset_gates +watch_gates"]
