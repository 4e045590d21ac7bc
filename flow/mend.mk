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
