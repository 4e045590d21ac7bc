# Equivalence proof of a surviving mutant

MUTANT_PATCH ?= tests/cases/mutants/108_decoder_have_left.patch
# The checker refuses paths through links, so the folder is the real one behind build.
MUTANT_DIR ?= $(realpath build)/mutant_proof
MUTANT_BUDGET_S ?= 1800
mutant_rtl = $(shell cat $(RTL_FILE_LIST))
mutant_copy = $(addprefix $(MUTANT_DIR)/mutant/,$(mutant_rtl))
mutant_libs = $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)
mutant_log = $(MUTANT_DIR)/logs

# Write a job: $(call mutant_job,NAME,GOLDEN,EXTRA LINES)
define mutant_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/$(2).v', 'in/boxes']"; \
	   echo "  - ['in/netlist.v', 'in/boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(mutant_libs),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   $(3) \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	   echo "budget_rss_gb: 8"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: '$(1).json'"; } > $(MUTANT_DIR)/$(1).yaml
endef

# Run a job and pass only on exit 0: $(call mutant_run,NAME)
define mutant_run
	@echo "mutant-proof: $(1) running"
	@cd $(MUTANT_DIR) && $(call equiv_command,$(1).yaml) > $(mutant_log)/$(1).log 2>&1; rc=$$?; \
	grep -m 1 'Verdict' $(mutant_log)/$(1).log || echo "mutant-proof: $(1) gave no verdict"; \
	if [ $$rc -ne 0 ]; then echo "mutant-proof: $(1) FAIL (exit $$rc), see $(mutant_log)/$(1).log"; exit 1; fi
	@echo "mutant-proof: $(1) PASS"
endef

.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/mutant $(MUTANT_DIR)/synth/reports $(mutant_log)

	@echo "mutant-proof: applying $(MUTANT_PATCH) to a copy of the RTL"
	@cp --parents $(mutant_rtl) $(MUTANT_DIR)/mutant/
	@patch -s -p1 -d $(MUTANT_DIR)/mutant < $(MUTANT_PATCH)
	@if diff -q -r rtl $(MUTANT_DIR)/mutant/rtl > /dev/null; then echo "mutant-proof: the patch changed nothing"; exit 1; fi
	@printf '%s\n' $(mutant_copy) > $(MUTANT_DIR)/mutant/files.f

	@echo "mutant-proof: synthesizing the mutant"
	@RESULTS_DIR=$(MUTANT_DIR)/synth REPORTS_DIR=$(MUTANT_DIR)/synth/reports RTL_FILE_LIST=$(MUTANT_DIR)/mutant/files.f \
	    $(synth_command) > $(mutant_log)/synth.log 2>&1 || { tail -n 20 $(mutant_log)/synth.log; exit 1; }
	@cp $(MUTANT_DIR)/synth/1_synth.v $(MUTANT_DIR)/in/netlist.v
	@cp -r $(MUTANT_DIR)/synth/1_synth_stages $(MUTANT_DIR)/in/stages

	@echo "mutant-proof: writing the references of the RTL and of the mutant"
	@$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(MUTANT_DIR)/in/original.v $(mutant_rtl) > $(mutant_log)/ref_original.log 2>&1
	@$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(MUTANT_DIR)/in/mutant.v $(mutant_copy) > $(mutant_log)/ref_mutant.log 2>&1
	@cmp -s $(MUTANT_DIR)/in/original.v.boxes $(MUTANT_DIR)/in/mutant.v.boxes
	@cp $(MUTANT_DIR)/in/original.v.boxes $(MUTANT_DIR)/in/boxes

# Prove the netlist against the mutant's RTL, then against the unchanged RTL from a reset
# The reset is held two cycles because the logic takes rst_n through a register.
	$(call mutant_job,synthesis,mutant,)
	$(call mutant_run,synthesis)
	$(call mutant_job,mutant,original,echo "reset: {rst_n: 0}"; echo "reset_cycles: 2";)
	$(call mutant_run,mutant)
