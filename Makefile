# Currant-MSU build

include flow/config.mk
include tools/tools.mk
-include tools/sim.mk
include scripts/checks.mk

FLOW_DIR ?= build/flow
export RESULTS_DIR = $(abspath $(FLOW_DIR))
export REPORTS_DIR = $(abspath $(FLOW_DIR))/reports
LOG_DIR = $(FLOW_DIR)/logs
PYTHON ?= python3

.DEFAULT_GOAL := place
.PHONY: synth floorplan global-place place ci-flow check-floorplan vt-mix layout-picture clean-flow versions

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
floorplan: synth
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl $(FLOW_SDC) $(FUNC_SDC) $(flow_common),1_synth,$(call pnr_command,flow/floorplan.tcl),2_1_floorplan.odb)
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

# Continuous integration part
ci-flow: global-place
	@echo "ci-flow: synthesis through global placement passed its checks"

# Floorplan and scan targets
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_3_detail_place.def --config flow/config.mk \
	    --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)

vt-mix: place
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_3_detail_place.def

# Layout picture
layout-picture: place
	PICTURE=$(abspath $(FLOW_DIR))/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	pngquant 32 --speed 1 --force --output doc/layout.png $(FLOW_DIR)/layout.png
	@echo "layout-picture: wrote doc/layout.png ($$(stat -c %s doc/layout.png) bytes)"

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

ci: test xcheck ci-flow equiv check-floorplan
	signoff run signoff/currant_msu.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci
	signoff run signoff/currant_msu.toml --early $(FLOW_DIR)/3_3_detail_place.def --out build/signoff_early
	$(PYTHON) scripts/vt_mix.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_3_detail_place.def
	$(MAKE) scan-shift CHECK_STAGE=3_3_detail_place SCAN_DIR=build/ci_scan_shift
	@echo "ci: every step passed"
