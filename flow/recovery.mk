# Leakage recovery of the fast grade
# This file runs in a checkout of commit 5907234, the last whose RTL is release 1.0's; the
# present Makefile does not read it.

# Settings
# The recovery swaps the Vt of standard cells on release 1.2's routed grade and writes its own
# stages into RECOVERY_DIR. Cells, places and wires stay, so only the Vt implant masks change.
RECOVERY_DIR ?= build/fast_recovery
RECOVERY_START ?= build/fast
RECOVERY_SHA256 = eco/fast_1_2.sha256

# Floors
# Every setup path at SS keeps 5 ps, plus the gap by which the stage's timing read its class
# better than the sign-off's on the grade (run 17). Input paths also keep the grade's 6.2 ps clock
# lead over release 1.0, and hold at FF keeps the grade's goal of 6 ps.
export RECOVERY_FLOOR = 5
export RECOVERY_GAP_REGISTER = 0.1
export RECOVERY_GAP_INPUT = 1.3
export RECOVERY_GAP_OUTPUT = 0.1
export RECOVERY_INPUT_LEAD = 6.2
export RECOVERY_HOLD_FLOOR = 6
export RECOVERY_GAP_HOLD = 0.1
# Cells are swapped in bands of setup slack at SS, from the most down, in ps.
export RECOVERY_BANDS = 400 200 100 60 40 25 15 0
RECOVERY_MAX_LEAKAGE_UW = 39.2
RECOVERY_ROUNDS = 8

# Vt implants
# The kit draws LVT on 98/0 and SLVT on 97/0, one rectangle over each cell, and RVT with neither.
# These are the only GDS layers that may differ from the grade's.
VT_IMPLANT_LAYERS = 97/0 98/0

# Timing of the stage
# The place-and-route tool's timer reads the port paths up to 37 ps and the register paths up to
# 30 ps apart from the sign-off on the grade (run 17), so the stage times and decides in OpenROAD,
# on the same extraction and constraints as the sign-off, with one corner loaded a session as the
# sign-off has it: the swaps are chosen at SS. The timer maps a swapped cell's arcs by position,
# which misread some full adders by 11 ps, so rounds of fresh sessions on the swapped DEF, one at
# SS and one at FF, take back the swaps on any path under a floor, hold at FF included, for at
# most RECOVERY_ROUNDS rounds. The place-and-route tool then applies the swaps that stay to its
# own database.
recovery_timer = openroad -no_init -no_splash -threads $(THREADS) -exit
recovery_settings = flow/recovery.mk $(settings)

.PHONY: fast-recovery recovery-start recovery-stages recovery-checks recovery-check-steps recovery-correlation

# Recovered grade from a clean checkout
fast-recovery: fast
	$(MAKE) --no-print-directory recovery-start
	$(MAKE) --no-print-directory recovery-stages GRADE=fast FLOW_DIR=$(RECOVERY_DIR)

# Check the start
recovery-start:
	@expected=$$(cut -c1-64 $(RECOVERY_SHA256)); \
	found=$$(sha256sum $(RECOVERY_START)/6_final.def | cut -c1-64); \
	if [ "$$found" != "$$expected" ]; then \
	    echo "recovery-start: FAIL $(RECOVERY_START)/6_final.def has sha256 $$found, release 1.2's grade has $$expected"; exit 1; \
	fi; \
	echo "recovery-start: $(RECOVERY_START)/6_final.def is release 1.2's grade (sha256 $$found)"

# Stages in RECOVERY_DIR
# FLOW_DIR is RECOVERY_DIR here.
recovery_cells_command = $(PYTHON) scripts/cell_table.py --leakage-libs $(TT_LIB_FILES) --delay-libs $(SS_LIB_FILES) \
    --out $(FLOW_DIR)/6_0_cells.tsv
recovery_swap_command = TIMING_CORNERS=ss RECOVERY_DEF=$(RECOVERY_START)/6_final.def \
    RECOVERY_SPEF=$(FLOW_DIR)/6_1_recovery.spef RECOVERY_CELLS=$(FLOW_DIR)/6_0_cells.tsv \
    $(recovery_timer) flow/fast_recovery.tcl
recovery_check_command = RECOVERY_START_DEF=$(RECOVERY_START)/6_final.def RECOVERY_TIMER='$(recovery_timer)' \
    RECOVERY_ROUNDS=$(RECOVERY_ROUNDS) LOG_DIR=$(LOG_DIR) flow/recovery_rounds.sh
recovery_final_command = TIMING_CORNERS=tt RECOVERY_START=$(RECOVERY_START) $(call pnr_command,flow/recovery_final.tcl)
recovery_leakage_command = LEAKAGE_ODB=$(1)/6_final.odb LEAKAGE_SPEF=$(2) LEAKAGE_OUT=$(FLOW_DIR)/reports/leakage_$(3) \
    TIMING_CORNERS='ss ff tt' $(call pnr_command,flow/leakage.tcl)
recovery_layers_command = $(PYTHON_EXE) scripts/gds_layers.py --start $(RECOVERY_START)/6_final.gds --final $(FLOW_DIR)/6_final.gds \
    --allowed $(VT_IMPLANT_LAYERS) --out $(REPORTS_DIR)/6_layers.txt

recovery-stages:
	$(call run_stage,6_0_cells,scripts/cell_table.py $(recovery_settings),,$(recovery_cells_command),6_0_cells.tsv)
	$(call run_stage,6_1_recovery,flow/fast_recovery.tcl flow/recovery_session.tcl $(FUNC_SDC) $(RECOVERY_START)/6_final.def $(recovery_settings),6_0_cells,$(recovery_swap_command),6_1_recovery_swaps.tsv)
	@cat $(REPORTS_DIR)/6_1_recovery.txt
	$(call run_stage,6_2_recovery_check,flow/recovery_rounds.sh flow/recovery_apply.tcl flow/recovery_verify.tcl flow/recovery_session.tcl $(FUNC_SDC) $(recovery_settings),6_1_recovery,$(recovery_check_command),6_2_clean)
	@cat $(LOG_DIR)/6_2_recovery_check.log
	$(call run_stage,6_final,flow/recovery_final.tcl flow/checks.tcl $(flow_common) flow/recovery.mk,6_2_recovery_check,$(recovery_final_command),6_final.def)
	$(call run_stage,6_report_func,flow/final_report.tcl $(FUNC_SDC) $(flow_common),6_final,MODE=func $(final_report_command),reports/6_report_func.rpt)
	$(call run_stage,6_gds,flow/merge_gds.py $(settings),6_final,$(merge_gds_command),6_final.gds)
	$(call run_stage,6_layers,scripts/gds_layers.py $(recovery_settings),6_gds,$(recovery_layers_command),reports/6_layers.txt)
	$(call run_stage,6_leakage_start,flow/leakage.tcl $(RECOVERY_START)/6_final.def $(flow_common),,$(call recovery_leakage_command,$(RECOVERY_START),$(RECOVERY_START)/6_report_func.spef,start),reports/leakage_start.total.txt)
	$(call run_stage,6_leakage_final,flow/leakage.tcl $(flow_common),6_final,$(call recovery_leakage_command,$(FLOW_DIR),$(FLOW_DIR)/6_1_recovery.spef,final),reports/leakage_final.total.txt)
	$(PYTHON_EXE) scripts/leakage_table.py --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
	    --before $(RECOVERY_START)/6_final.def $(REPORTS_DIR)/leakage_start --after $(FLOW_DIR)/6_final.def $(REPORTS_DIR)/leakage_final \
	    --max-uw $(RECOVERY_MAX_LEAKAGE_UW) --out $(REPORTS_DIR)/6_leakage.txt
	$(PYTHON_EXE) scripts/vt_swaps.py --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --start $(RECOVERY_START)/6_final.def --final $(FLOW_DIR)/6_final.def \
	    --out $(REPORTS_DIR)/6_swaps.txt
	$(PYTHON) scripts/vt_mix.py --rvt-floor $(RVT_FLOOR) $(RECOVERY_START)/6_final.v $(FLOW_DIR)/6_final.v

# GDS layers against the grade's
recovery-layers:
	$(recovery_layers_command)

# Checks of the recovered grade
# The project's own checks run on the recovered layout and netlist, with the grade's sources and
# bench where a check reads them. make ir-offsets runs apart, because it takes about 30 GB:
#   make ir-offsets GRADE=fast FLOW_DIR=build/fast_recovery IR_DIR=build/ir_offsets_fast_recovery \
#       IR_CONFIG=signoff/currant_msu_fast_recovery.toml
recovery-checks: fast-recovery
	$(MAKE) --no-print-directory recovery-check-steps GRADE=fast FLOW_DIR=$(RECOVERY_DIR)

recovery-check-steps:
	$(MAKE) --no-print-directory views-build
	$(MAKE) --no-print-directory clock-report-only
	$(MAKE) --no-print-directory check-final-vt-mix check-final-floorplan
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/fast_recovery_scan_shift
	$(MAKE) --no-print-directory idle-power POWER_DIR=build/fast_recovery_idle_power \
	    POWER_ARGS='--tb-list $(RECOVERY_START)/src/tb/power.f --clock-scale $(GRADE_CLOCK_SCALE)'
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST_DIR=build/fast_recovery_xcheck_netlist \
	    XCHECK_NETLIST_TB=$(RECOVERY_START)/src/tb/xcheck.f
	$(MAKE) --no-print-directory lef-pins

# Timing of the stage against the sign-off's
# The stage's session and the flow's final report are read endpoint by endpoint against the
# sign-off's timing of the same layout, which must have run first.
CORRELATION_DIR ?= build/correlation$(if $(filter $(RECOVERY_DIR),$(FLOW_DIR)),_recovery,_grade)
CORRELATION_SIGNOFF ?= build/signoff/currant_msu-fast$(if $(filter $(RECOVERY_DIR),$(FLOW_DIR)),-recovery)/timing/func
recovery-correlation:
	@mkdir -p $(CORRELATION_DIR)
	TIMER=flow SLACKS_DIR=$(CORRELATION_DIR) TIMING_CORNERS='ss ff tt' $(call pnr_command,scripts/endpoint_slacks.tcl) \
	    > $(CORRELATION_DIR)/flow.log 2>&1 || { tail -n 20 $(CORRELATION_DIR)/flow.log; exit 1; }
	for corner in ss ff; do \
	    TIMER=stage SLACKS_DIR=$(CORRELATION_DIR) TIMING_CORNERS=$$corner RECOVERY_DEF=$(FLOW_DIR)/6_final.def \
	        RECOVERY_SPEF=$(CORRELATION_DIR)/stage.spef $(recovery_timer) scripts/endpoint_slacks.tcl \
	        > $(CORRELATION_DIR)/stage_$$corner.log 2>&1 || { tail -n 20 $(CORRELATION_DIR)/stage_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/correlate.py --session flow $(CORRELATION_DIR) --session stage $(CORRELATION_DIR) \
	    --signoff $(CORRELATION_SIGNOFF) --out $(CORRELATION_DIR)/table.txt
