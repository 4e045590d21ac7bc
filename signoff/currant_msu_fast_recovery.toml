# Currant-MSU recovered fast grade sign-off configuration
# This configuration runs in a checkout of commit 5907234, the last whose RTL is release 1.0's
# and whose make builds this layout; the present tree builds none of its files.
# Release 1.2's fast grade with the Vt of standard cells swapped back where timing allows, so that
# a part with it needs new Vt implant masks only. make fast-recovery writes it into
# build/fast_recovery.
include = ["signoff/currant_msu.limits.toml", "signoff/currant_msu.common.toml", "signoff/currant_msu.fast.toml"]
name = "currant_msu-fast-recovery"
design = "build/fast/src/design.json"

[vars]
flow = "build/fast_recovery"
src = "build/fast/src"

[files]
synth = "build/fast/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Vt-only change
# Every cell keeps its function, drive, footprint and place, and every wire and via stays, so the
# part reuses release 1.2's grade masks but for the Vt implants. The block routes on M1 to M7.
[frozen]
start = "build/fast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the recovery swaps only the Vt of standard cells on release 1.2's routed grade, so that only the Vt implant masks change"

# Own targets
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

# The chip times the block flat, where hold inside a block reads up to 6 ps worse than alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Hand-off views of the recovered grade
[[rebuilt]]
committed = "views/fast_recovery/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/fast_recovery/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/fast_recovery/*.sdc"
built = "$flow/views/*.sdc"

[[rebuilt]]
committed = "views/fast_recovery/*.tsv"
built = "$flow/views/*.tsv"

[[rebuilt]]
committed = "views/fast_recovery/*.json"
built = "$flow/views/*.json"

# Faults for the project's own checks on the recovered grade
[[fault]]
name = "recovery_start_not_grade"
build = "python3 tests/faults/plant.py move-pin build/fast/6_final.def --pin cmd_valid"
command = "make recovery-start"
says = "recovery-start: FAIL"
needs = ["build/fast/6_final.def"]

[[fault]]
name = "recovery_metal_changed"
build = "python3 tests/faults/plant.py move-metal build/fast_recovery/6_final.gds --layer 20/0"
command = "make recovery-layers FLOW_DIR=build/fast_recovery"
says = "gds_layers: FAIL"
needs = ["build/fast/6_final.gds", "build/fast_recovery/6_final.gds"]

[[fault]]
name = "recovery_slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/fast_recovery/6_final.v --share 30"
command = "make check-final-vt-mix FLOW_DIR=build/fast_recovery"
says = "vt_mix: FAIL"
needs = ["build/fast_recovery/6_final.v"]

[[fault]]
name = "recovery_scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/fast_recovery/6_final.v"
command = "make scan-shift FLOW_DIR=build/fast_recovery SCAN_DIR=build/fast_recovery_scan_shift"
says = "scan_shift: FAIL"
needs = ["build/fast_recovery/6_final.v"]
release = true

[[fault]]
name = "recovery_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates build/fast_recovery/6_final.v"
command = "make idle-power FLOW_DIR=build/fast_recovery POWER_DIR=build/fast_recovery_idle_power POWER_ARGS='--tb-list build/fast/src/tb/power.f --clock-scale 1.2005'"
says = "idle_power: FAIL"
needs = ["build/fast_recovery/6_final.v", "build/fast_recovery/6_final.def"]
release = true

[[fault]]
name = "recovery_register_reset_lost"
build = "python3 tests/faults/plant.py unknown-d build/fast_recovery/6_final.v --register u_rank.res_valid_q"
command = "make xcheck-netlist FLOW_DIR=build/fast_recovery XCHECK_NETLIST_DIR=build/fast_recovery_xcheck_netlist XCHECK_NETLIST_TB=build/fast/src/tb/xcheck.f"
says = "xcheck_netlist: FAIL"
needs = ["build/fast_recovery/6_final.v"]

[[fault]]
name = "recovery_abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/fast_recovery/currant_msu.lef --pin cmd_valid"
command = "make handoff-test HANDOFF_SETS=views/fast_recovery"
says = "handoff: FAIL"
