# Currant-MSU mended layout settings
# Revision 1 with the neighbor unit's mend, hardened at 1.0 GHz with release 1.0's settings as a
# drop-in for release 1.0. The Makefile reads this file after flow/config.mk when GRADE is mend.

FLOW_DIR = build/mend

# Hooks
# The Vt recovery's hook counts only in that stage's inputs, as for the fast grade.
export FLOW_HOOKS = flow/hooks/mend
GRADE_SETTINGS = flow/mend.mk $(filter-out %/vt_recovery.tcl,$(sort $(wildcard $(FLOW_HOOKS)/*.tcl)))

# Design
export RTL_FILE_LIST = $(FLOW_DIR)/src/rtl/files.f

# Floorplan
# Release 1.0's outline is 598 rows high, and every pin stands where release 1.0's layout put it.
export FLOORPLAN_ROWS = 598
export PIN_PLACEMENT = $(FLOW_DIR)/2_0_pins.tcl

# Clock tree
# The RAMs hang on the tree's leaf nets only. With no such rule, RAMs hung on the root's net and
# on nets one and two levels below it, with 80 to 240 um of wire each, and every register's clock
# came late (run 21). The Vt stage's hook then brings the registers' mean clock arrival to release
# 1.0's. MEND_CLOCK_TARGET gives release 1.0's in ps, timed as the hook times it: its final layout
# with the flow's constraints and the Vt stage's extraction.
export MACRO_CLOCK_LEAVES_ONLY = 1
export MEND_CLOCK_TARGET = ss 228.0 tt 168.1 ff 135.4
