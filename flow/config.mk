# Currant-MSU flow settings

# Design
export DESIGN_NAME = currant_msu
export RTL_FILE_LIST = rtl/files.f
export FLOW_SDC = constraints/flow.sdc
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export THREADS ?= 4

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES = $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_128x64.lef
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
export SC_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit has no layout for the fakeram macros, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = ^fakeram
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
corner_libs = $(foreach vt,$(2),$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIB_FILES = $(call corner_libs,SS,RVT LVT SLVT)
export FF_LIB_FILES = $(call corner_libs,FF,RVT LVT SLVT)
export TT_LIB_FILES = $(call corner_libs,TT,RVT LVT SLVT)
export TIMING_CORNERS = ss ff

# Synthesis
# SLVT stays out of synthesis so that repair alone decides where it goes.
export SYNTH_LIB_FILES = $(call corner_libs,SS,RVT LVT)
export SYNTH_EFFORT = medium
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# Scan flops come in only at the swap, and no scan flop has an asynchronous reset.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT = 1.5
# The margin is eight rows and 45 M4 tracks, so the core edges sit on both grids.
export CORE_MARGIN = 2.16
export SCAN_FLOP_GROWTH = 0.073
export TAP_DISTANCE = 25
export MACRO_HALO = 2.0
# Channels on the pin side of each RAM, for the read registers and the wiring into the lanes
export MASK_CHANNEL = 8.0
export PIXEL_CHANNEL = 8.0
export ABOVE_CHANNEL = 14.0
export PIN_HOR_LAYER = M4
export PIN_VER_LAYER = M5
# The block drops into the chip in place of release 1.0, so the outline is release 1.0's, 598 rows
# high, and every signal pin stands where release 1.0's layout put it (make floorplan writes the
# pin placement from release 1.0's outline and pins).
export FLOORPLAN_ROWS = 598
export PIN_PLACEMENT = $(FLOW_DIR)/2_0_pins.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_FLOP_PATTERN = DFFHQN*
export SCAN_ENABLE = scan_en

# Power grid
export RAIL_PITCH = 0.54
export STRAP_PITCH = 5.4
# M7 straps every 3.6 um for each net, because M7 is the only layer that carries the supply north
# and south from the chip's M8 stripes, which may cross the block anywhere along their 40 um pitch.
export PIN_STRAP_PITCH = 3.6
export DENSE_GRID_MACROS = fakeram7_128x64
export DENSE_GRID_PITCH = 1.08

# Placement
export PLACE_DENSITY = 0.62
export PLACE_DONT_USE = $(DONT_USE_CELLS) *_SL
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Spare cells
# The netlist is mostly inverters, AND-OR gates, full adders with their XORs, and one flop in six
# (DFFHQNx1 before the scan swap), so each cluster holds the simple gates that rebuild such logic,
# an AO22 with an inverter as the 2:1 mux that the kit lacks, and one DFFHQNx1, which stays out of
# the scan chains. A 12 by 8 grid leaves about 60 clusters clear of the RAMs, 1.5% of the cells.
export SPARE_COLUMNS = 12
export SPARE_ROWS = 8
export SPARE_CLUSTER_ROWS = 3
export SPARE_CLEARANCE = 2.0
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_MIX = INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
    AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 \
    AO22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1

# Clock tree
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_LAYER = M4
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 50
export MACRO_CLOCK_LEAD = 40
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_TRIES = 12
export CLOCK_SKEW_LIMIT = 60
# The RAMs hang on the tree's leaf nets only. With no such rule, RAMs hung on the root's net and
# on nets one and two levels below it, with 80 to 240 um of wire each, and every register's clock
# came late against release 1.0's (run 21).
export MACRO_CLOCK_LEAVES_ONLY = 1
# The root buffer stands at most 45 um from the clock pin, as release 1.0's does (42 um). Left to
# the tree builder it stood 72 um away, and the views' clock latency read 7.4 ps more than the
# block's own timing at every corner, against the hand-off test's 5 ps (run 21).
export CLOCK_ROOT_MAX_DISTANCE = 45
export CLOCK_SLEW_LIMIT = 60

# Repair behind the tree
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Route
# Each Vt needs fill of its own, so that a gap is filled with the implant of the cells beside it.
export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64

# Vt recovery
export VT_RECOVERY_SLACK = 20
# Sign-off's extraction read the worst setup path 5 ps worse than the flow's, so the swaps stop
# 20 ps short of zero.
export VT_RECOVERY_FLOOR = 20
export VT_RECOVERY_BATCH = 2000
export RVT_FLOOR = 35
