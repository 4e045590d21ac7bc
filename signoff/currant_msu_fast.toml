# Currant-MSU fast grade sign-off configuration
# This configuration runs in a checkout of commit 5907234, the last whose RTL is release 1.0's
# and whose make builds this layout; the present tree builds none of its files.
# Revision 1 hardened again at 833 ps on release 1.0's outline and pins, so that it drops into the
# chip in place of release 1.0. make fast writes it into build/fast.
include = ["signoff/currant_msu.limits.toml", "signoff/currant_msu.common.toml", "signoff/currant_msu.fast.toml"]
name = "currant_msu-fast"
design = "build/fast/src/design.json"

[vars]
flow = "build/fast"
src = "build/fast/src"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Drop-in for release 1.0
# The chip's floorplan and routing stay as they are for release 1.0, so the outline, the ports,
# each signal pin's place and the order of the pins along every edge are release 1.0's.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the fast grade replaces release 1.0 in the chip without a change to the chip's floorplan or routing"

# Own targets
[[goal]]
figure = "period_ns"
max = 0.833

# The chip times the block flat, where hold inside a block reads up to 6 ps worse than alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# Hand-off views of the fast grade
[[rebuilt]]
committed = "views/fast/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/fast/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/fast/*.sdc"
built = "$flow/views/*.sdc"

[[rebuilt]]
committed = "views/fast/*.tsv"
built = "$flow/views/*.tsv"

[[rebuilt]]
committed = "views/fast/*.json"
built = "$flow/views/*.json"

# Faults for the project's own checks on the fast grade
[[fault]]
name = "fast_pins_not_release"
build = "python3 tests/faults/plant.py move-pin build/flow/6_final.def --pin cmd_valid"
command = "make eco-start"
says = "eco-start: FAIL"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "fast_stream_pin_off_edge"
build = "python3 tests/faults/plant.py move-pin build/fast/6_final.def --pin cmd_valid"
command = "make check-final-floorplan GRADE=fast"
says = "check_floorplan: FAIL"
needs = ["build/fast/6_final.def"]

[[fault]]
name = "fast_slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/fast/4_2_cts_repair.v --share 30"
command = "make vt-mix-stages GRADE=fast"
says = "vt_mix: FAIL"
needs = ["build/fast/1_synth.v", "build/fast/3_3_detail_place.v", "build/fast/4_1_cts.v", "build/fast/4_2_cts_repair.v",
    "build/fast/5_1_global_route.v", "build/fast/5_2_route.v", "build/fast/5_3_eco.v", "build/fast/5_4_vt_recovery.v",
    "build/fast/6_final.v"]

[[fault]]
name = "fast_scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/fast/6_final.v"
command = "make scan-shift GRADE=fast SCAN_DIR=build/fast_scan_shift"
says = "scan_shift: FAIL"
needs = ["build/fast/6_final.v"]
release = true

[[fault]]
name = "fast_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates build/fast/6_final.v"
command = "make idle-power GRADE=fast POWER_DIR=build/fast_idle_power POWER_ARGS='--tb-list build/fast/src/tb/power.f --clock-scale 1.2005'"
says = "idle_power: FAIL"
needs = ["build/fast/6_final.v", "build/fast/6_final.def"]
release = true

[[fault]]
name = "fast_register_reset_lost"
build = "python3 tests/faults/plant.py unknown-d build/fast/6_final.v --register u_rank.res_valid_q"
command = "make xcheck-netlist GRADE=fast XCHECK_NETLIST_DIR=build/fast_xcheck_netlist XCHECK_NETLIST_TB=build/fast/src/tb/xcheck.f"
says = "xcheck_netlist: FAIL"
needs = ["build/fast/6_final.v"]

[[fault]]
name = "fast_abstract_not_release"
build = "python3 tests/faults/plant.py drop-lef-pin build/fast/views/currant_msu.lef --pin cmd_valid"
command = "make lef-pins GRADE=fast"
says = "lef_pins: FAIL"
needs = ["build/fast/views/currant_msu.lef"]

[[fault]]
name = "fast_abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/fast/currant_msu.lef --pin cmd_valid"
command = "make handoff-test HANDOFF_SETS=views/fast"
says = "handoff: FAIL"

[[fault]]
name = "fast_clock_off_release"
build = "python3 tests/faults/plant.py late-clock views/fast/currant_msu_tt.lib --late 30"
command = "make handoff-test HANDOFF_SETS=views/fast HANDOFF_BALANCE=views HANDOFF_CORNERS=tt"
says = "handoff: FAIL"
