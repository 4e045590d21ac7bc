# Tool calls for each flow step

# Synthesis
SYNTH_TOOL = gatesyn
synth_command = $(SYNTH_TOOL) tools/synth.tcl

# Place and route
PNR_TOOL = laypnr
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Timing
sta_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Equivalence
# The last netlist of the CI flow is compared with the RTL, scan_en held low and scan_out
# left out. The checker refuses paths through links, so it runs in the real build folder.
EQUIV_TOOL = eqcheck
equiv_command = $(EQUIV_TOOL) --config $(1)
EQUIV_STAGE ?= 3_2_scan_stitch
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
equiv_libs = $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES) $(call corner_libs,SS,SLVT)
comma = ,

.PHONY: equiv
equiv: global-place
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference and the $(EQUIV_STAGE) netlist"
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(equiv_libs)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(shell cat $(RTL_FILE_LIST)) > $(LOG_DIR)/equiv_ref.log 2>&1
	cp -r $(FLOW_DIR)/1_synth_stages $(EQUIV_DIR)/in/stages
	EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(call pnr_command,flow/equiv_netlist.tcl) > $(LOG_DIR)/equiv_netlist.log 2>&1
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
	   echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: comparing"
	cd $(EQUIV_DIR) && $(call equiv_command,job.yaml) > $(abspath $(LOG_DIR))/equiv.log 2>&1 || \
	    { tail -n 20 $(abspath $(LOG_DIR))/equiv.log; echo "equiv: FAIL, see $(LOG_DIR)/equiv.log"; exit 1; }
	@grep -m1 'Verdict' $(LOG_DIR)/equiv.log
	@echo "equiv: PASS"

# Versions
tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version
