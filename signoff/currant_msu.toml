# Currant-MSU sign-off configuration
# The design's layout, which make gds writes into build/flow from the RTL in rtl/.
include = ["signoff/currant_msu.limits.toml", "signoff/currant_msu.common.toml", "signoff/currant_msu.release.toml"]
design = "design.json"

[vars]
flow = "build/flow"
src = "."

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Drop-in for release 1.0
# The chip's floorplan and routing stay as they are for release 1.0, so the outline, the ports,
# each signal pin's place and the order of the pins along every edge are release 1.0's, which
# flow/release_1_0_pins.def holds.
[frozen]
start = "flow/release_1_0_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block replaces release 1.0 in the chip without a change to the chip's floorplan or routing"

# Own targets
# The chip times the block flat, where hold inside a block reads up to 6 ps worse than alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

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
name = "slvt_over_limit_at_a_stage"
build = "python3 tests/faults/plant.py slvt build/flow/4_2_cts_repair.v --share 30"
command = "make vt-mix-stages"
says = "vt_mix: FAIL"
needs = ["build/flow/1_synth.v", "build/flow/3_3_detail_place.v", "build/flow/4_1_cts.v", "build/flow/4_2_cts_repair.v",
    "build/flow/5_1_global_route.v", "build/flow/5_2_route.v", "build/flow/5_3_eco.v", "build/flow/5_4_vt_recovery.v",
    "build/flow/6_final.v"]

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
name = "register_reset_lost"
build = "python3 tests/faults/plant.py unknown-d build/flow/6_final.v --register u_rank.res_valid_q"
command = "make xcheck-netlist"
says = "xcheck_netlist: FAIL"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/currant_msu.lef --pin cmd_valid"
command = "make handoff-test"
says = "handoff: FAIL"

[[fault]]
name = "abstract_not_release"
build = "python3 tests/faults/plant.py drop-lef-pin build/flow/views/currant_msu.lef --pin cmd_valid"
command = "make lef-pins"
says = "lef_pins: FAIL"
needs = ["build/flow/views/currant_msu.lef"]

[[fault]]
name = "clock_off_release"
build = "python3 tests/faults/plant.py late-clock views/currant_msu_tt.lib --late 30"
command = "make handoff-test HANDOFF_SETS=views HANDOFF_BALANCE=views/release_1_0 HANDOFF_CORNERS=tt"
says = "handoff: FAIL"
