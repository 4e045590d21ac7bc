# Currant-MSU mended layout sign-off configuration
# Revision 1 with the neighbor unit's mend, hardened at 1.0 GHz on release 1.0's outline and pins,
# so that it drops into the chip in place of release 1.0. make mend writes it into build/mend.
include = ["signoff/currant_msu.limits.toml", "signoff/currant_msu.common.toml", "signoff/currant_msu.release.toml"]
name = "currant_msu-mend"
design = "build/mend/src/design.json"

[vars]
flow = "build/mend"
src = "build/mend/src"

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
reason = "the mended layout replaces release 1.0 in the chip without a change to the chip's floorplan or routing"

# Own targets
# The chip times the block flat, where hold inside a block reads up to 6 ps worse than alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

# Hand-off views of the mended layout
[[rebuilt]]
committed = "views/mend/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/mend/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/mend/*.sdc"
built = "$flow/views/*.sdc"

[[rebuilt]]
committed = "views/mend/*.tsv"
built = "$flow/views/*.tsv"

[[rebuilt]]
committed = "views/mend/*.json"
built = "$flow/views/*.json"

# Faults for the project's own checks on the mended layout
[[fault]]
name = "mend_pins_not_release"
build = "python3 tests/faults/plant.py move-pin build/flow/6_final.def --pin cmd_valid"
command = "make eco-start"
says = "eco-start: FAIL"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "mend_stream_pin_off_edge"
build = "python3 tests/faults/plant.py move-pin build/mend/6_final.def --pin cmd_valid"
command = "make check-final-floorplan GRADE=mend"
says = "check_floorplan: FAIL"
needs = ["build/mend/6_final.def"]

[[fault]]
name = "mend_slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/mend/4_2_cts_repair.v --share 30"
command = "make vt-mix-stages GRADE=mend"
says = "vt_mix: FAIL"
needs = ["build/mend/1_synth.v", "build/mend/3_3_detail_place.v", "build/mend/4_1_cts.v", "build/mend/4_2_cts_repair.v",
    "build/mend/5_1_global_route.v", "build/mend/5_2_route.v", "build/mend/5_3_eco.v", "build/mend/5_4_vt_recovery.v",
    "build/mend/6_final.v"]

[[fault]]
name = "mend_scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/mend/6_final.v"
command = "make scan-shift GRADE=mend SCAN_DIR=build/mend_scan_shift"
says = "scan_shift: FAIL"
needs = ["build/mend/6_final.v"]
release = true

[[fault]]
name = "mend_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates build/mend/6_final.v"
command = "make idle-power GRADE=mend POWER_DIR=build/mend_idle_power POWER_ARGS='--tb-list build/mend/src/tb/power.f'"
says = "idle_power: FAIL"
needs = ["build/mend/6_final.v", "build/mend/6_final.def"]
release = true

[[fault]]
name = "mend_register_reset_lost"
build = "python3 tests/faults/plant.py unknown-d build/mend/6_final.v --register u_rank.res_valid_q"
command = "make xcheck-netlist GRADE=mend XCHECK_NETLIST_DIR=build/mend_xcheck_netlist XCHECK_NETLIST_TB=build/mend/src/tb/xcheck.f"
says = "xcheck_netlist: FAIL"
needs = ["build/mend/6_final.v"]

[[fault]]
name = "mend_abstract_not_release"
build = "python3 tests/faults/plant.py drop-lef-pin build/mend/views/currant_msu.lef --pin cmd_valid"
command = "make lef-pins GRADE=mend"
says = "lef_pins: FAIL"
needs = ["build/mend/views/currant_msu.lef"]

[[fault]]
name = "mend_abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/mend/currant_msu.lef --pin cmd_valid"
command = "make handoff-test HANDOFF_SETS=views/mend"
says = "handoff: FAIL"

[[fault]]
name = "mend_clock_off_release"
build = "python3 tests/faults/plant.py late-clock views/mend/currant_msu_tt.lib --late 30"
command = "make handoff-test HANDOFF_SETS=views/mend HANDOFF_BALANCE=views HANDOFF_CORNERS=tt"
says = "handoff: FAIL"
