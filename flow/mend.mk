# Currant-MSU mended layout settings
# Revision 1 with the neighbor unit's mend, hardened at 1.0 GHz with release 1.0's settings as a
# drop-in for release 1.0. The Makefile reads this file after flow/config.mk when GRADE is mend.

FLOW_DIR = build/mend

GRADE_SETTINGS = flow/mend.mk

# Design
export RTL_FILE_LIST = $(FLOW_DIR)/src/rtl/files.f

# Floorplan
# Release 1.0's outline is 598 rows high, and every pin stands where release 1.0's layout put it.
export FLOORPLAN_ROWS = 598
export PIN_PLACEMENT = $(FLOW_DIR)/2_0_pins.tcl

# Clock tree
# The RAMs hang on the tree's leaf nets only. With no such rule, RAMs hung on the root's net and
# on nets one and two levels below it, with 80 to 240 um of wire each, and every register's clock
# came late against release 1.0's (run 21).
export MACRO_CLOCK_LEAVES_ONLY = 1
# The root buffer stands at most 45 um from the clock pin, as release 1.0's does (42 um). Left to
# the tree builder it stood 72 um away, and the views' clock latency read 7.4 ps more than the
# block's own timing at every corner, against the hand-off test's 5 ps (run 21).
export CLOCK_ROOT_MAX_DISTANCE = 45
