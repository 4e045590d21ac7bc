# Currant-MSU revision 1 sign-off configuration
# This configuration runs in a checkout of commit 5907234, the last whose RTL is release 1.0's
# and whose make builds this layout; the present tree builds none of its files.
# Revision 1 is a metal-only ECO of release 1.0: the revision field of the result record, built
# from spare gates on release 1.0's routed layout. make eco-rev1 writes it into build/eco.
include = ["signoff/currant_msu.limits.toml", "signoff/currant_msu.common.toml", "signoff/currant_msu.release.toml"]
name = "currant_msu-eco"
design = "build/eco/src/design.json"

[vars]
flow = "build/eco"
src = "build/eco/src"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Metal-only change
# Cells, pins and the clock tree stay as released, and so do the masks of M5 to M7 and of the vias
# V4 to V6, so that the next mask set pays only for M1 to M4 and V1 to V3. The block has no wires
# above M7, so the vias above V6 hold nothing.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "revision 1 reuses release 1.0's base layers and upper metal masks; only spare gates are joined, on M2 to M4"

# Own targets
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
figure = "cells_resized"
max = 0

# The cone that differs is the D input of u_rank.res_data_q[24]: the released logic ORed with the
# load of the record's first beat. Three spare gates from two clusters rebuild it: a BUFx2 and a
# NAND2 on the load select and the inverted pop, and a NAND2 in place of the inverter that drove D.
# Their wires change on the three released nets that they read, on the old D net, which loses the
# register pin, on the three new nets and on the tie nets of the two clusters: nine nets.
[[goal]]
figure = "nets_rerouted"
max = 9

# Release 1.0 had +19.5 ps of setup at SS and +9.2 ps of hold at FF in func (run 09). Revision 1
# may lose at most 2 ps of either, and keeps at least 6 ps of hold.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0175

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0072

# Hand-off views of revision 1
[[rebuilt]]
committed = "views/rev1/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/rev1/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/rev1/*.sdc"
built = "$flow/views/*.sdc"

[[rebuilt]]
committed = "views/rev1/*.tsv"
built = "$flow/views/*.tsv"

[[rebuilt]]
committed = "views/rev1/*.json"
built = "$flow/views/*.json"

# Faults for the project's own checks on revision 1
[[fault]]
name = "eco_start_not_release"
build = "python3 tests/faults/plant.py move-pin build/flow/6_final.def --pin cmd_valid"
command = "make eco-start"
says = "eco-start: FAIL"
needs = ["build/flow/6_final.def"]

[[fault]]
name = "eco_stream_pin_off_edge"
build = "python3 tests/faults/plant.py move-pin build/eco/6_final.def --pin cmd_valid"
command = "make check-final-floorplan FLOW_DIR=build/eco"
says = "check_floorplan: FAIL"
needs = ["build/eco/6_final.def"]

[[fault]]
name = "eco_slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/eco/6_final.v --share 30"
command = "make check-final-vt-mix FLOW_DIR=build/eco"
says = "vt_mix: FAIL"
needs = ["build/eco/6_final.v"]

[[fault]]
name = "eco_scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/eco/6_final.v"
command = "make scan-shift FLOW_DIR=build/eco SCAN_DIR=build/eco_scan_shift"
says = "scan_shift: FAIL"
needs = ["build/eco/6_final.v"]
release = true

[[fault]]
name = "eco_clock_gates_open"
build = "python3 tests/faults/plant.py open-gates build/eco/6_final.v"
command = "make idle-power FLOW_DIR=build/eco POWER_DIR=build/eco_idle_power POWER_ARGS='--tb-list build/eco/src/tb/power.f'"
says = "idle_power: FAIL"
needs = ["build/eco/6_final.v", "build/eco/6_final.def"]
release = true

[[fault]]
name = "eco_register_reset_lost"
build = "python3 tests/faults/plant.py unknown-d build/eco/6_final.v --register u_rank.res_valid_q"
command = "make xcheck-netlist FLOW_DIR=build/eco XCHECK_NETLIST_DIR=build/eco_xcheck_netlist XCHECK_NETLIST_TB=build/eco/src/tb/xcheck.f"
says = "xcheck_netlist: FAIL"
needs = ["build/eco/6_final.v"]

[[fault]]
name = "eco_abstract_pin_missing"
build = "python3 tests/faults/plant.py drop-lef-pin views/rev1/currant_msu.lef --pin cmd_valid"
command = "make handoff-test HANDOFF_SETS=views/rev1"
says = "handoff: FAIL"
