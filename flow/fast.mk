# Currant-MSU fast grade settings
# This file runs in a checkout of commit 5907234, the last whose RTL is release 1.0's; the
# present Makefile does not read it.
# Revision 1 hardened again at 833 ps, as a drop-in for release 1.0. The Makefile reads this file
# after flow/config.mk when GRADE is fast, so that each setting here replaces the common one.

FLOW_DIR = build/fast
GRADE_PERIOD_NS = 0.833
# The power bench clocks at 1 ns: 1 / 0.833 scales its switching to the grade's clock.
GRADE_CLOCK_SCALE = 1.2005

# Hooks
# Each stage sources its own script from the folder, where the repair settings stand. The Vt
# recovery's hook counts only in that stage's inputs, so that it can change without a new layout.
export FLOW_HOOKS = tools/hooks/fast
GRADE_SETTINGS = flow/fast.mk $(filter-out %/vt_recovery.tcl,$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))

# Design
export RTL_FILE_LIST = $(FLOW_DIR)/src/rtl/files.f
export FLOW_SDC = constraints/fast/flow.sdc
export FUNC_SDC = constraints/fast/func.sdc

# Floorplan
# Release 1.0's outline is 598 rows high, and every pin stands where release 1.0's layout put it.
export FLOORPLAN_ROWS = 598
export PIN_PLACEMENT = $(FLOW_DIR)/2_0_pins.tcl

# Synthesis
# SLVT joins synthesis, which then needs less logic to meet the period: 345 um2 less than with RVT
# and LVT alone, for 13% of the cells in SLVT.
SYNTH_VTS ?= RVT LVT SLVT
export SYNTH_LIB_FILES = $(call corner_libs,SS,$(SYNTH_VTS))

# Power grid
# M7 straps every 2.4 um for each net instead of 3.6, because the drop at the north-west pixel
# RAMs is mostly in the M7 straps that carry their current up from the chip's M8 row 40 um below.
export PIN_STRAP_PITCH = 2.4

# Placement
# SLVT is free from the first repair on.
export PLACE_DONT_USE = $(DONT_USE_CELLS)

# Repair behind the tree
# Hold is padded 8 ps at FF, so that the goal of 6 ps holds after sign-off's extraction. The
# stream data inputs get up to two pads each on their own nets before the repair.
export HOLD_SLACK_MARGIN = 8
export STREAM_HOLD_PADS ?= 2

# Vt recovery
# The grade keeps the Vt that synthesis and repair gave it. The flow reads the reset's port paths
# 30 ps worse than sign-off and the input paths up to 14 ps better, so the recovery's floors
# either fall to the reset paths' slack or hold nothing back, and run 13 saw it break paths at
# sign-off both ways. A cell is swapped back only with 1,000 ps of slack, which none has. The
# stage's hook instead moves the upper clock tree to SLVT, so that the clock reaches the
# registers when release 1.0's does.
export VT_RECOVERY_SLACK = 1000
