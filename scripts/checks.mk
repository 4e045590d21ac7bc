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

.PHONY: scan-shift idle-power

scan-shift:
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) \
	    --threads $(THREADS) --sim '$(netlist_sim_command)'

idle-power:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/idle_power.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) --work $(POWER_DIR) \
	    --threads $(THREADS) --max-ratio $(POWER_MAX_RATIO) --sim '$(netlist_sim_command)' \
	    --power '$(call sta_command,scripts/idle_power.tcl)' $(POWER_ARGS)
