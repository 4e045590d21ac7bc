# Currant-MSU build

include flow/config.mk
include tools/tools.mk
include tools/mutant_proof.mk
-include tools/sim.mk
include scripts/checks.mk
include scripts/formal.mk
include flow/views.mk

FLOW_DIR ?= build/flow
export RESULTS_DIR = $(abspath $(FLOW_DIR))
export REPORTS_DIR = $(abspath $(FLOW_DIR))/reports
LOG_DIR = $(FLOW_DIR)/logs
PYTHON ?= python3

.DEFAULT_GOAL := place
.PHONY: synth floorplan global-place place cts route eco vt-recovery final gds clock-report clock-report-only clock-check signoff ci-flow check-floorplan vt-mix layout-picture clean-flow versions

# Stage keys
# A stage runs again only when the hash of its inputs changes: the content of its own files,
# the settings and the previous stage's key. File dates play no part.
rtl_files = $(RTL_FILE_LIST) $(shell sed -e 's/[#].*//' -e 's://.*::' $(RTL_FILE_LIST) 2>/dev/null)
settings = flow/config.mk tools/tools.mk
flow_common = flow/common.tcl $(settings)

define run_stage
	@mkdir -p $(FLOW_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@key=$$( { cat $(2) $(if $(3),$(FLOW_DIR)/$(3).key); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_DIR)/$(1).key ] && [ "$$(cat $(FLOW_DIR)/$(1).key)" = "$$key" ] && [ -f $(FLOW_DIR)/$(5) ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    echo "$(1): running"; \
	    rm -f $(FLOW_DIR)/$(1).key; \
	    start=$$(date +%s); \
	    if ! $(4) > $(LOG_DIR)/$(1).log 2>&1; then \
	        tail -n 40 $(LOG_DIR)/$(1).log; echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; \
	    fi; \
	    echo "$$key" > $(FLOW_DIR)/$(1).key; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Synthesis
synth:
	$(call run_stage,1_synth,$(rtl_files) tools/synth.tcl $(FUNC_SDC) $(settings),,$(synth_command),1_synth.v)

# Floorplan, scan swap, taps and power grid
# Each signal pin is placed where release 1.0 has it, from the outline and pins in
# RELEASE_PINS_DEF.
floorplan: synth
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/pins_from_def.py --def $(RELEASE_PINS_DEF) --out $(PIN_PLACEMENT)
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl $(FLOW_SDC) $(FUNC_SDC) $(PIN_PLACEMENT) $(flow_common),1_synth,$(call pnr_command,flow/floorplan.tcl),2_1_floorplan.odb)
	$(call run_stage,2_2_scan,flow/scan.tcl $(flow_common),2_1_floorplan,$(call pnr_command,flow/scan.tcl),2_2_scan.odb)
	$(call run_stage,2_3_taps,flow/taps.tcl $(flow_common),2_2_scan,$(call pnr_command,flow/taps.tcl),2_3_taps.odb)
	$(call run_stage,2_4_pdn,flow/pdn.tcl flow/checks.tcl $(flow_common),2_3_taps,$(call pnr_command,flow/pdn.tcl),2_4_pdn.odb)

# Global placement and scan stitching
global-place: floorplan
	$(call run_stage,3_1_global_place,flow/global_place.tcl $(FLOW_SDC) $(flow_common),2_4_pdn,$(call pnr_command,flow/global_place.tcl),3_1_global_place.odb)
	$(call run_stage,3_2_scan_stitch,flow/scan_stitch.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),3_1_global_place,$(call pnr_command,flow/scan_stitch.tcl),3_2_scan_stitch.odb)

# Detailed placement and timing
place: global-place
	$(call run_stage,3_3_detail_place,flow/detail_place.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),3_2_scan_stitch,$(call pnr_command,flow/detail_place.tcl),3_3_detail_place.odb)
	$(call run_stage,3_4_timing,flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(flow_common),3_3_detail_place,$(call sta_command,flow/timing.tcl),reports/3_4_timing.rpt)
	@cat $(REPORTS_DIR)/3_4_timing_summary.txt

# Spare cells
.PHONY: spares
spares: place
	$(call run_stage,3_5_spares,flow/spares.tcl flow/checks.tcl $(flow_common),3_3_detail_place,$(call pnr_command,flow/spares.tcl),3_5_spares.odb)

# Clock tree and repair
cts: spares
	$(call run_stage,4_1_cts,flow/cts.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),3_5_spares,$(call pnr_command,flow/cts.tcl),4_1_cts.odb)
	$(call run_stage,4_2_cts_repair,flow/cts_repair.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),4_1_cts,$(call pnr_command,flow/cts_repair.tcl),4_2_cts_repair.odb)
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/4_1_cts.v $(FLOW_DIR)/4_2_cts_repair.v

# Global and detailed route
route: cts
	$(call run_stage,5_1_global_route,flow/global_route.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),4_2_cts_repair,$(call pnr_command,flow/global_route.tcl),5_1_global_route.odb)
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/5_1_global_route.v
	$(call run_stage,5_2_route,flow/detail_route.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),5_1_global_route,$(call pnr_command,flow/detail_route.tcl),5_2_route.odb)
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/5_2_route.v

# Timing ECO on the routed layout
eco: route
	$(call run_stage,5_3_eco,flow/eco.tcl flow/checks.tcl $(FLOW_SDC) $(flow_common),5_2_route,$(call pnr_command,flow/eco.tcl),5_3_eco.odb)
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/5_3_eco.v

# Vt recovery, timed at TT as well
vt-recovery: eco
	$(call run_stage,5_4_vt_recovery,flow/vt_recovery.tcl $(FLOW_SDC) $(flow_common) $(wildcard $(FLOW_HOOKS)/vt_recovery.tcl),5_3_eco,TIMING_CORNERS='ss ff tt' $(call pnr_command,flow/vt_recovery.tcl),5_4_vt_recovery.odb)
	@cat $(REPORTS_DIR)/5_4_vt_recovery.txt
	$(PYTHON) scripts/vt_mix.py --rvt-floor $(RVT_FLOOR) $(FLOW_DIR)/5_4_vt_recovery.v

# Final layout and its timing in each mode
final: vt-recovery
	$(call run_stage,6_final,flow/final.tcl flow/checks.tcl $(flow_common),5_4_vt_recovery,$(call pnr_command,flow/final.tcl),6_final.def)
	$(call run_stage,6_report_func,flow/final_report.tcl $(FUNC_SDC) $(flow_common),6_final,MODE=func $(final_report_command),reports/6_report_func.rpt)
	$(call run_stage,6_report_shift,flow/final_report.tcl $(SHIFT_SDC) $(flow_common),6_final,MODE=shift $(final_report_command),reports/6_report_shift.rpt)
	@cat $(REPORTS_DIR)/6_report_func_summary.txt $(REPORTS_DIR)/6_report_shift_summary.txt
	$(PYTHON) scripts/vt_mix.py --rvt-floor $(RVT_FLOOR) $(FLOW_DIR)/6_final.v

final_report_command = TIMING_CORNERS='ss ff tt' $(call pnr_command,flow/final_report.tcl)

# GDS merge
gds: final
	$(call run_stage,6_gds,flow/merge_gds.py $(settings),6_final,$(merge_gds_command),6_final.gds)

merge_gds_command = $(PYTHON_EXE) flow/merge_gds.py --def $(FLOW_DIR)/6_final.def --tech $(KLAYOUT_TECH) \
    --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --gds $(SC_GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
    --out $(FLOW_DIR)/6_final.gds

# Clock tree report at every corner
CLOCK_STAGE ?= 6_final
clock-report: final
	$(MAKE) --no-print-directory clock-report-only

clock-report-only:
	@mkdir -p $(LOG_DIR)
	@for corner in ss ff tt; do \
	    CLOCK_STAGE=$(CLOCK_STAGE) TIMING_CORNERS=$$corner $(call pnr_command,scripts/clock_tree.tcl) \
	        > $(LOG_DIR)/clock_tree_$$corner.log 2>&1 || { grep 'clock_tree:' $(LOG_DIR)/clock_tree_$$corner.log; exit 1; }; \
	    grep 'clock_tree:' $(LOG_DIR)/clock_tree_$$corner.log; \
	done

# Clock tree check of a single DEF at the slow corner
CLOCK_SDC ?= $(FUNC_SDC)
clock-check:
	@mkdir -p $(REPORTS_DIR)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=$(CLOCK_SDC) TIMING_CORNERS=ss $(call pnr_command,scripts/clock_tree.tcl)

# Sign-off
# The layout is rebuilt as its inputs require, the project's own checks run on it, and then the
# sign-off. The sign-off's log goes to a file, so that the target can run in the background.
SIGNOFF_ARGS ?=
SIGNOFF_LOG = $(LOG_DIR)/signoff.log
signoff: gds clock-report scan-shift idle-power xcheck xcheck-netlist views
	$(MAKE) --no-print-directory check-final-vt-mix check-final-floorplan vt-mix-stages lef-pins
	$(MAKE) --no-print-directory handoff-test HANDOFF_SETS=$(VIEWS_DIR)
	$(MAKE) --no-print-directory handoff-test HANDOFF_SETS=$(VIEWS_DIR) HANDOFF_BALANCE=$(RELEASE_VIEWS)
	@echo "signoff: running signoff/currant_msu.toml, log in $(SIGNOFF_LOG)"
	@status=0; signoff run signoff/currant_msu.toml $(SIGNOFF_ARGS) < /dev/null > $(SIGNOFF_LOG) 2>&1 || status=1; \
	echo "signoff: $$(tail -n 1 $(SIGNOFF_LOG))"; exit $$status

# Release 1.0's outline, pins and views
# The layout drops into the chip in place of release 1.0, so its outline, its signal pins and
# their order are release 1.0's, and its clock insertion stays within 10 ps of release 1.0's.
# RELEASE_PINS_DEF holds release 1.0's outline and pins, cut from its final DEF by make pins-def
# (RELEASE_DEF names that DEF, which make gds rebuilds in a checkout of commit 5907234), and
# RELEASE_VIEWS holds release 1.0's hand-off views.
RELEASE_PINS_DEF = flow/release_1_0_pins.def
RELEASE_SHA256 = eco/release_1_0.sha256
RELEASE_VIEWS = views/release_1_0
RELEASE_DEF ?=
.PHONY: pins-def
pins-def:
	@test -n '$(RELEASE_DEF)' || { echo "pins-def: FAIL, RELEASE_DEF names no DEF"; exit 1; }
	$(PYTHON) scripts/pins_def.py --def $(RELEASE_DEF) --sha256 $(RELEASE_SHA256) --name 'release 1.0' --macros '^fakeram' \
	    --out $(RELEASE_PINS_DEF)

# Signal pins of the abstract against release 1.0's
LEF_RELEASED ?= $(RELEASE_VIEWS)/currant_msu.lef
.PHONY: lef-pins
lef-pins:
	$(PYTHON) scripts/lef_pins.py --released $(LEF_RELEASED) --new $(VIEWS_DIR)/currant_msu.lef

# Vt mix after every stage
.PHONY: vt-mix-stages
vt_stages = 1_synth 3_3_detail_place 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_route 5_3_eco 5_4_vt_recovery
vt-mix-stages:
	$(PYTHON) scripts/vt_mix.py $(foreach stage,$(vt_stages),$(FLOW_DIR)/$(stage).v)
	$(PYTHON) scripts/vt_mix.py --rvt-floor $(RVT_FLOOR) $(FLOW_DIR)/6_final.v

# Continuous integration part
ci-flow: global-place
	@echo "ci-flow: synthesis through global placement passed its checks"

# Floorplan and scan targets
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_3_detail_place.def --config flow/config.mk \
	    --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)

vt-mix: final
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_3_detail_place.def $(FLOW_DIR)/6_final.def

# Setup endpoints by unit
# Every endpoint under PATHS_SLACK_MAX at SS, grouped by the units that its worst path starts
# and ends in. PATHS_PARASITICS is placement, global or a SPEF file.
PATHS_STAGE ?= 4_2_cts_repair
PATHS_PARASITICS ?= placement
PATHS_SLACK_MAX ?= 0
PATHS_TABLE = $(REPORTS_DIR)/paths_$(PATHS_STAGE).tsv
.PHONY: path-groups
path-groups:
	PATHS_STAGE=$(PATHS_STAGE) PATHS_SDC=$(FUNC_SDC) PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_DETAIL="$(PATHS_DETAIL)" \
	    PATHS_OUT=$(PATHS_TABLE) TIMING_CORNERS=ss $(call sta_command,scripts/path_groups.tcl) > $(LOG_DIR)/path_groups.log 2>&1 || \
	    { tail -n 20 $(LOG_DIR)/path_groups.log; exit 1; }
	@grep '^path_groups:' $(LOG_DIR)/path_groups.log
	$(PYTHON) scripts/path_groups.py $(PATHS_TABLE)

# Layout picture
# The picture reads the layout in FLOW_DIR as it stands and runs no flow stage, so it can draw
# any routed layout. PICTURE_HIGHLIGHT may name a JSON file of cells and nets to stand out.
PICTURE_OUT ?= doc/layout.png
layout-picture:
	$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/6_final.def --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
	    --out $(PICTURE_OUT) $(PICTURE_ARGS)
	pngquant 32 --speed 1 --force --ext .png $(PICTURE_OUT)
	@echo "layout-picture: wrote $(PICTURE_OUT) ($$(stat -c %s $(PICTURE_OUT)) bytes)"

versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(FLOW_DIR)

# Continuous integration
# Model tests, the sign-off command's function checks, the four-state check, the flow through
# placement with its checks, the equivalence proof and the early sign-off of the placed layout.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci test
test:
	$(PYTHON) -m pytest -q tests

ci: test xcheck mutant-hazard ci-flow equiv check-floorplan handoff-test
	signoff run signoff/currant_msu.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci
	signoff run signoff/currant_msu.toml --early $(FLOW_DIR)/3_3_detail_place.def --out build/signoff_early
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_3_detail_place.def
	$(MAKE) scan-shift CHECK_STAGE=3_3_detail_place SCAN_DIR=build/ci_scan_shift
	@echo "ci: every step passed"
