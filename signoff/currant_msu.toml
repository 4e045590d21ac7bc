# Currant-MSU sign-off configuration
include = "signoff/currant_msu.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[power]
workload = "test=workload"
# Feed points where the chip's M8 lands on the block's M7 straps. The chip grid is taken as one
# VDD and one VSS stripe on M8 every 40 um, 20 um apart, so four VDD rows (y = 20, 60, 100 and
# 140 um) and four VSS rows (y = 40, 80, 120 and 160 um) cross each of the 23 straps of their net
# (x = 3.832 um + n * 10.8 um for VDD, 3.160 um + n * 10.8 um for VSS).
sources.VDD = [
    ["M7", 3.832, 20.0], ["M7", 14.632, 20.0], ["M7", 25.432, 20.0], ["M7", 36.232, 20.0], ["M7", 47.032, 20.0],
    ["M7", 57.832, 20.0], ["M7", 68.632, 20.0], ["M7", 79.432, 20.0], ["M7", 90.232, 20.0], ["M7", 101.032, 20.0],
    ["M7", 111.832, 20.0], ["M7", 122.632, 20.0], ["M7", 133.432, 20.0], ["M7", 144.232, 20.0], ["M7", 155.032, 20.0],
    ["M7", 165.832, 20.0], ["M7", 176.632, 20.0], ["M7", 187.432, 20.0], ["M7", 198.232, 20.0], ["M7", 209.032, 20.0],
    ["M7", 219.832, 20.0], ["M7", 230.632, 20.0], ["M7", 241.432, 20.0], ["M7", 3.832, 60.0], ["M7", 14.632, 60.0],
    ["M7", 25.432, 60.0], ["M7", 36.232, 60.0], ["M7", 47.032, 60.0], ["M7", 57.832, 60.0], ["M7", 68.632, 60.0],
    ["M7", 79.432, 60.0], ["M7", 90.232, 60.0], ["M7", 101.032, 60.0], ["M7", 111.832, 60.0], ["M7", 122.632, 60.0],
    ["M7", 133.432, 60.0], ["M7", 144.232, 60.0], ["M7", 155.032, 60.0], ["M7", 165.832, 60.0], ["M7", 176.632, 60.0],
    ["M7", 187.432, 60.0], ["M7", 198.232, 60.0], ["M7", 209.032, 60.0], ["M7", 219.832, 60.0], ["M7", 230.632, 60.0],
    ["M7", 241.432, 60.0], ["M7", 3.832, 100.0], ["M7", 14.632, 100.0], ["M7", 25.432, 100.0], ["M7", 36.232, 100.0],
    ["M7", 47.032, 100.0], ["M7", 57.832, 100.0], ["M7", 68.632, 100.0], ["M7", 79.432, 100.0], ["M7", 90.232, 100.0],
    ["M7", 101.032, 100.0], ["M7", 111.832, 100.0], ["M7", 122.632, 100.0], ["M7", 133.432, 100.0], ["M7", 144.232, 100.0],
    ["M7", 155.032, 100.0], ["M7", 165.832, 100.0], ["M7", 176.632, 100.0], ["M7", 187.432, 100.0], ["M7", 198.232, 100.0],
    ["M7", 209.032, 100.0], ["M7", 219.832, 100.0], ["M7", 230.632, 100.0], ["M7", 241.432, 100.0], ["M7", 3.832, 140.0],
    ["M7", 14.632, 140.0], ["M7", 25.432, 140.0], ["M7", 36.232, 140.0], ["M7", 47.032, 140.0], ["M7", 57.832, 140.0],
    ["M7", 68.632, 140.0], ["M7", 79.432, 140.0], ["M7", 90.232, 140.0], ["M7", 101.032, 140.0], ["M7", 111.832, 140.0],
    ["M7", 122.632, 140.0], ["M7", 133.432, 140.0], ["M7", 144.232, 140.0], ["M7", 155.032, 140.0], ["M7", 165.832, 140.0],
    ["M7", 176.632, 140.0], ["M7", 187.432, 140.0], ["M7", 198.232, 140.0], ["M7", 209.032, 140.0], ["M7", 219.832, 140.0],
    ["M7", 230.632, 140.0], ["M7", 241.432, 140.0],
]
sources.VSS = [
    ["M7", 3.160, 40.0], ["M7", 13.960, 40.0], ["M7", 24.760, 40.0], ["M7", 35.560, 40.0], ["M7", 46.360, 40.0],
    ["M7", 57.160, 40.0], ["M7", 67.960, 40.0], ["M7", 78.760, 40.0], ["M7", 89.560, 40.0], ["M7", 100.360, 40.0],
    ["M7", 111.160, 40.0], ["M7", 121.960, 40.0], ["M7", 132.760, 40.0], ["M7", 143.560, 40.0], ["M7", 154.360, 40.0],
    ["M7", 165.160, 40.0], ["M7", 175.960, 40.0], ["M7", 186.760, 40.0], ["M7", 197.560, 40.0], ["M7", 208.360, 40.0],
    ["M7", 219.160, 40.0], ["M7", 229.960, 40.0], ["M7", 240.760, 40.0], ["M7", 3.160, 80.0], ["M7", 13.960, 80.0],
    ["M7", 24.760, 80.0], ["M7", 35.560, 80.0], ["M7", 46.360, 80.0], ["M7", 57.160, 80.0], ["M7", 67.960, 80.0],
    ["M7", 78.760, 80.0], ["M7", 89.560, 80.0], ["M7", 100.360, 80.0], ["M7", 111.160, 80.0], ["M7", 121.960, 80.0],
    ["M7", 132.760, 80.0], ["M7", 143.560, 80.0], ["M7", 154.360, 80.0], ["M7", 165.160, 80.0], ["M7", 175.960, 80.0],
    ["M7", 186.760, 80.0], ["M7", 197.560, 80.0], ["M7", 208.360, 80.0], ["M7", 219.160, 80.0], ["M7", 229.960, 80.0],
    ["M7", 240.760, 80.0], ["M7", 3.160, 120.0], ["M7", 13.960, 120.0], ["M7", 24.760, 120.0], ["M7", 35.560, 120.0],
    ["M7", 46.360, 120.0], ["M7", 57.160, 120.0], ["M7", 67.960, 120.0], ["M7", 78.760, 120.0], ["M7", 89.560, 120.0],
    ["M7", 100.360, 120.0], ["M7", 111.160, 120.0], ["M7", 121.960, 120.0], ["M7", 132.760, 120.0], ["M7", 143.560, 120.0],
    ["M7", 154.360, 120.0], ["M7", 165.160, 120.0], ["M7", 175.960, 120.0], ["M7", 186.760, 120.0], ["M7", 197.560, 120.0],
    ["M7", 208.360, 120.0], ["M7", 219.160, 120.0], ["M7", 229.960, 120.0], ["M7", 240.760, 120.0], ["M7", 3.160, 160.0],
    ["M7", 13.960, 160.0], ["M7", 24.760, 160.0], ["M7", 35.560, 160.0], ["M7", 46.360, 160.0], ["M7", 57.160, 160.0],
    ["M7", 67.960, 160.0], ["M7", 78.760, 160.0], ["M7", 89.560, 160.0], ["M7", 100.360, 160.0], ["M7", 111.160, 160.0],
    ["M7", 121.960, 160.0], ["M7", 132.760, 160.0], ["M7", 143.560, 160.0], ["M7", 154.360, 160.0], ["M7", 165.160, 160.0],
    ["M7", 175.960, 160.0], ["M7", 186.760, 160.0], ["M7", 197.560, 160.0], ["M7", 208.360, 160.0], ["M7", 219.160, 160.0],
    ["M7", 229.960, 160.0], ["M7", 240.760, 160.0],
]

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
files = ["tb/currant_msu_tb_pkg.sv", "tb/msu_stream_driver.sv", "tb/msu_result_monitor.sv", "tb/msu_port_checker.sv", "tb/msu_gate_monitor.sv", "tb/currant_msu_tb.sv"]
plusargs = ["+test=idle +watch_gates", "+test=reset_gates +watch_gates"]

# Hand-off views
# The committed views must equal the ones that make views builds from this layout.
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/views/*.sdc"

[[rebuilt]]
committed = "views/*.tsv"
built = "$flow/views/*.tsv"

[[rebuilt]]
committed = "views/*.json"
built = "$flow/views/*.json"

# Faults for the project's own checks
# Each damages one built file or view in the sign-off's copy of the project, by
# tests/faults/plant.py, and the check that guards it must then fail.
[[fault]]
name = "stream_pin_off_edge"
build = "python3 tests/faults/plant.py move-pin build/flow/6_final.def --pin cmd_valid"
command = "make check-final-floorplan"
says = "check_floorplan: FAIL"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/flow/6_final.v --share 30"
command = "make check-final-vt-mix"
says = "vt_mix: FAIL"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/flow/6_final.v"
command = "make scan-shift"
says = "scan_shift: FAIL"
needs = ["build/flow/6_final.v"]
release = true

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py open-gates build/flow/6_final.v"
command = "make idle-power"
says = "idle_power: FAIL"
needs = ["build/flow/6_final.v", "build/flow/6_final.def"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/currant_msu.lef --pin cmd_valid"
command = "make handoff-test"
says = "handoff: FAIL"
