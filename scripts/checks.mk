# Scan shift and idle power checks

PYTHON ?= python3
THREADS ?= 4
FLOW_DIR ?= build/flow
CHECK_STAGE ?= 6_final

# Scan shift on a netlist of the flow
SCAN_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
SCAN_DIR ?= build/scan_shift

# Idle and workload power at TT on one stage of the flow
POWER_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
POWER_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE).def
POWER_DIR ?= build/idle_power
POWER_MAX_RATIO ?= 0.15
POWER_ARGS ?=

# IR drop with the chip's stripes shifted across their pitch
IR_OFFSETS ?= 0,10,20,30
IR_DIR ?= build/ir_offsets
IR_JOBS ?= 4
IR_CONFIG ?= signoff/currant_msu.toml
IR_SOURCES ?= signoff/currant_msu.release.toml

.PHONY: scan-shift idle-power ir-offsets xcheck-netlist

# Four-state check of a netlist of the flow
XCHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
XCHECK_NETLIST_DIR ?= build/xcheck_netlist
XCHECK_NETLIST_TB ?= tb/xcheck.f

scan-shift:
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) \
	    --threads $(THREADS) --sim '$(netlist_sim_command)'

idle-power:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/idle_power.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) --work $(POWER_DIR) \
	    --threads $(THREADS) --max-ratio $(POWER_MAX_RATIO) --sim '$(netlist_sim_command)' \
	    --power '$(call sta_command,scripts/idle_power.tcl)' $(POWER_ARGS)

xcheck-netlist:
	@mkdir -p $(XCHECK_NETLIST_DIR)
	$(PYTHON) scripts/xcheck_netlist.py --netlist $(XCHECK_NETLIST) --work $(XCHECK_NETLIST_DIR) \
	    --threads $(THREADS) --tb-list $(XCHECK_NETLIST_TB) --sim '$(netlist_sim_command)'

ir-offsets:
	@mkdir -p $(IR_DIR)
	$(PYTHON) scripts/ir_offsets.py --def $(FLOW_DIR)/6_final.def --flow $(FLOW_DIR) --offsets $(IR_OFFSETS) \
	    --config $(IR_CONFIG) --sources $(IR_SOURCES) --out $(IR_DIR) --jobs $(IR_JOBS)

# Floorplan and Vt mix of the final layout, without rebuilding it
.PHONY: check-final-floorplan check-final-vt-mix
check-final-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/6_final.def --config flow/config.mk \
	    --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)

check-final-vt-mix:
	$(PYTHON) scripts/vt_mix.py --rvt-floor $(RVT_FLOOR) $(FLOW_DIR)/6_final.v
