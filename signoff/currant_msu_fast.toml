# Currant-MSU fast grade sign-off configuration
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
