# Revision 1: metal-only ECO on release 1.0
# This file runs in a checkout of commit 5907234, the last whose RTL is release 1.0's; the
# present Makefile does not read it.

# Settings
# The ECO starts from release 1.0's final layout in FLOW_DIR and writes its own stages into
# ECO_DIR. Its logic comes from spare gates only, and its wires stay on M2 to M4, so that M5 to M7
# and the vias above M4 keep release 1.0's masks. Every net whose pins change is routed again, so
# no net with wires on those layers may gain or lose a pin.
ECO_DIR ?= build/eco
ECO_PATCH = eco/rev1.patch
ECO_RELEASE_SHA256 = eco/release_1_0.sha256
ECO_TOP_LAYER = M4
ECO_HELD_LAYERS = M5 M6 M7 V4 V5 V6
ECO_CLUSTER_SLACK = 3.0
ECO_ALTERNATIVES = 6
ECO_TRIAL_JOBS = 3
ECO_SPARE_CELLS = $(filter-out DFF% 1 2 3 4 5 6 7 8 9,$(SPARE_MIX))
eco_settings = flow/eco.mk $(settings)

.PHONY: eco-rev1 eco-start eco-source eco-stages eco-checks eco-check-steps

# Revision 1 from a clean checkout
eco-rev1: gds
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-stages FLOW_DIR=$(ECO_DIR) RELEASE_DIR=$(FLOW_DIR) \
	    RTL_FILE_LIST=$(ECO_DIR)/src/rtl/files.f

# Check the start
# The ECO is made on release 1.0's layout, so the rebuilt final DEF must be the released one.
eco-start:
	@expected=$$(cut -c1-64 $(ECO_RELEASE_SHA256)); \
	found=$$(sha256sum $(FLOW_DIR)/6_final.def | cut -c1-64); \
	if [ "$$found" != "$$expected" ]; then \
	    echo "eco-start: FAIL $(FLOW_DIR)/6_final.def has sha256 $$found, release 1.0 has $$expected"; exit 1; \
	fi; \
	echo "eco-start: $(FLOW_DIR)/6_final.def is release 1.0's (sha256 $$found)"

# Patch a copy of the sources
eco-source:
	$(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_DIR)/src

# Stages in ECO_DIR
# FLOW_DIR is ECO_DIR here and RELEASE_DIR the release layout.
eco_held_command = $(PYTHON) scripts/eco_layers.py --start $(RELEASE_DIR)/6_final.def --held $(ECO_HELD_LAYERS) \
    --list-held --out $(FLOW_DIR)/2_held_nets.txt
eco_plan_command = $(PYTHON) scripts/eco_diff.py --avoid $(FLOW_DIR)/2_held_nets.txt --release $(RELEASE_DIR)/6_final.v --patched $(FLOW_DIR)/1_synth.v \
    --lib $(SS_LIB_FILES) $(MACRO_LIB_FILES) --spares $(ECO_SPARE_CELLS) --hold scan_en=0 --ignore 'scan_out*' --alternatives $(ECO_ALTERNATIVES) \
    --out $(FLOW_DIR)/2_plan.json --report $(REPORTS_DIR)/2_plan.txt
eco_spares_command = RELEASE_DIR=$(abspath $(RELEASE_DIR)) ECO_PLAN={plan} \
    ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_CLUSTER_SLACK=$(ECO_CLUSTER_SLACK) $(call pnr_command,flow/eco_spares.tcl)
eco_trials_command = $(PYTHON) scripts/eco_trials.py --plans '$(FLOW_DIR)/2_plan_*.tcl.txt' --work $(FLOW_DIR) \
    --jobs $(ECO_TRIAL_JOBS) --hold-min $(HOLD_SLACK_MARGIN) --command '$(eco_spares_command)'

eco-stages: synth
	$(call run_stage,2_held,scripts/eco_layers.py $(RELEASE_DIR)/6_final.def $(eco_settings),1_synth,$(eco_held_command),2_held_nets.txt)
	$(call run_stage,2_plan,scripts/eco_diff.py $(RELEASE_DIR)/6_final.v $(eco_settings),2_held,$(eco_plan_command),2_plan.json)
	$(call run_stage,3_spares,flow/eco_spares.tcl scripts/eco_trials.py flow/checks.tcl $(FLOW_SDC) $(RELEASE_DIR)/6_final.def $(flow_common) flow/eco.mk,2_plan,$(eco_trials_command),3_spares.odb)
	$(call run_stage,6_final,flow/eco_final.tcl flow/checks.tcl $(flow_common) flow/eco.mk,3_spares,$(call pnr_command,flow/eco_final.tcl),6_final.def)
	$(call run_stage,6_report_func,flow/final_report.tcl $(FUNC_SDC) $(flow_common),6_final,MODE=func $(final_report_command),reports/6_report_func.rpt)
	$(call run_stage,6_report_shift,flow/final_report.tcl $(SHIFT_SDC) $(flow_common),6_final,MODE=shift $(final_report_command),reports/6_report_shift.rpt)
	@cat $(REPORTS_DIR)/6_report_func_summary.txt $(REPORTS_DIR)/6_report_shift_summary.txt
	$(call run_stage,6_gds,flow/merge_gds.py $(settings),6_final,$(merge_gds_command),6_final.gds)
	$(PYTHON) scripts/eco_layers.py --start $(RELEASE_DIR)/6_final.def --final $(FLOW_DIR)/6_final.def \
	    --held $(ECO_HELD_LAYERS) --out $(REPORTS_DIR)/6_layers.txt

# Checks of revision 1
# The project's own checks run on the ECO's layout and netlist, with the patched bench where a
# check reads result records. The four-state check runs on the patched RTL and on the ECO netlist.
eco-checks: eco-rev1
	$(MAKE) --no-print-directory eco-check-steps FLOW_DIR=$(ECO_DIR)

eco-check-steps:
	$(MAKE) --no-print-directory views-build
	$(MAKE) --no-print-directory clock-report-only
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/eco_scan_shift
	$(MAKE) --no-print-directory idle-power POWER_DIR=build/eco_idle_power POWER_ARGS='--tb-list $(FLOW_DIR)/src/tb/power.f'
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/eco_xcheck XCHECK_RTL=$(FLOW_DIR)/src/rtl/files.f \
	    XCHECK_TB=$(FLOW_DIR)/src/tb/xcheck.f
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST_DIR=build/eco_xcheck_netlist \
	    XCHECK_NETLIST_TB=$(FLOW_DIR)/src/tb/xcheck.f
	$(MAKE) --no-print-directory check-final-vt-mix check-final-floorplan
