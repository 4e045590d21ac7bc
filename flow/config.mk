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
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
corner_libs = $(foreach vt,$(2),$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIB_FILES = $(call corner_libs,SS,RVT LVT SLVT)
export FF_LIB_FILES = $(call corner_libs,FF,RVT LVT SLVT)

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

# Scan
export SCAN_CHAINS = 8
export SCAN_FLOP_PATTERN = DFFHQN*
export SCAN_ENABLE = scan_en

# Power grid
export RAIL_PITCH = 0.54
export STRAP_PITCH = 5.4
export PIN_STRAP_PITCH = 10.8

# Placement
export PLACE_DENSITY = 0.62
export PLACE_DONT_USE = $(DONT_USE_CELLS) *_SL
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
