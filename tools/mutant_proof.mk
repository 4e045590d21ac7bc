# Equivalence proof of a surviving mutant

MUTANT_PATCH ?= tests/cases/mutants/108_decoder_have_left.patch
# The checker refuses paths through links, so the folder is the real one behind build.
MUTANT_DIR ?= $(realpath build)/mutant_proof
MUTANT_BUDGET_S ?= 1800
mutant_rtl = $(shell cat $(RTL_FILE_LIST))
mutant_copy = $(addprefix $(MUTANT_DIR)/mutant/,$(mutant_rtl))
mutant_libs = $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)
mutant_log = $(MUTANT_DIR)/logs

# Write a job: $(call mutant_job,NAME,GOLDEN,EXTRA LINES[,FOLDER,TOP])
define mutant_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/$(2).v', 'in/boxes']"; \
	   echo "  - ['in/netlist.v', 'in/boxes']"; \
	   echo "verilog_design1_top: '$(or $(5),$(DESIGN_NAME))'"; \
	   echo "verilog_design2_top: '$(or $(5),$(DESIGN_NAME))'"; \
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
	   echo "report_json: '$(1).json'"; } > $(or $(4),$(MUTANT_DIR))/$(1).yaml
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

# Proof on the decoder alone
# The mutant and the control are each synthesized with the decoder as the top, the netlist is
# proved against its own RTL, and then against the unchanged decoder from a reset. The reset is
# held two cycles as in the unit's proof, although the decoder takes rst_n directly.
DECODER_TOP = msu_decoder
DECODER_CONTROL_PATCH ?= tests/cases/mutants/108_control_stuck_low.patch
DECODER_DIR ?= $(realpath build)/mutant_proof_decoder
decoder_rtl = rtl/msu_clock_gate.sv rtl/msu_decoder.sv

# Build one variant and run its two proofs: $(call decoder_variant,NAME,PATCH)
define decoder_variant
	@echo "mutant-proof-decoder: $(1), applying $(2)"
	@mkdir -p $(DECODER_DIR)/$(1)/in $(DECODER_DIR)/$(1)/rtl_copy $(DECODER_DIR)/$(1)/synth/reports $(DECODER_DIR)/$(1)/logs
	@cp --parents $(decoder_rtl) $(DECODER_DIR)/$(1)/rtl_copy/
	@patch -s -p1 -d $(DECODER_DIR)/$(1)/rtl_copy < $(2)
	@if cmp -s rtl/msu_decoder.sv $(DECODER_DIR)/$(1)/rtl_copy/rtl/msu_decoder.sv; then echo "mutant-proof-decoder: $(2) changed nothing"; exit 1; fi
	@printf '%s\n' $(addprefix $(DECODER_DIR)/$(1)/rtl_copy/,$(decoder_rtl)) > $(DECODER_DIR)/$(1)/files.f

	@echo "mutant-proof-decoder: $(1), synthesizing $(DECODER_TOP)"
	@DESIGN_NAME=$(DECODER_TOP) RESULTS_DIR=$(DECODER_DIR)/$(1)/synth REPORTS_DIR=$(DECODER_DIR)/$(1)/synth/reports \
	    RTL_FILE_LIST=$(DECODER_DIR)/$(1)/files.f $(synth_command) > $(DECODER_DIR)/$(1)/logs/synth.log 2>&1 || \
	    { tail -n 20 $(DECODER_DIR)/$(1)/logs/synth.log; exit 1; }
	@cp $(DECODER_DIR)/$(1)/synth/1_synth.v $(DECODER_DIR)/$(1)/in/netlist.v
	@cp -r $(DECODER_DIR)/$(1)/synth/1_synth_stages $(DECODER_DIR)/$(1)/in/stages

	@echo "mutant-proof-decoder: $(1), writing the references"
	@$(SYNTH_TOOL) ref --top $(DECODER_TOP) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(DECODER_DIR)/$(1)/in/original.v $(decoder_rtl) > $(DECODER_DIR)/$(1)/logs/ref_original.log 2>&1
	@$(SYNTH_TOOL) ref --top $(DECODER_TOP) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(DECODER_DIR)/$(1)/in/mutant.v $(addprefix $(DECODER_DIR)/$(1)/rtl_copy/,$(decoder_rtl)) > $(DECODER_DIR)/$(1)/logs/ref_mutant.log 2>&1
	@cmp -s $(DECODER_DIR)/$(1)/in/original.v.boxes $(DECODER_DIR)/$(1)/in/mutant.v.boxes
	@cp $(DECODER_DIR)/$(1)/in/original.v.boxes $(DECODER_DIR)/$(1)/in/boxes

	$(call mutant_job,synthesis,mutant,,$(DECODER_DIR)/$(1),$(DECODER_TOP))
	$(call mutant_job,proof,original,echo "reset: {rst_n: 0}"; echo "reset_cycles: 2";,$(DECODER_DIR)/$(1),$(DECODER_TOP))
	$(call decoder_run,$(1),synthesis)
	$(call decoder_run,$(1),proof)
endef

# Run a job and keep its exit code for the verdict: $(call decoder_run,VARIANT,NAME)
define decoder_run
	@echo "mutant-proof-decoder: $(1), $(2) running"
	@cd $(DECODER_DIR)/$(1) || exit 1; start=$$(date +%s); \
	$(call equiv_command,$(2).yaml) > logs/$(2).log 2>&1; rc=$$?; echo $$rc > $(2).rc; \
	echo "mutant-proof-decoder: $(1), $(2) exit $$rc after $$(( $$(date +%s) - start )) s"; \
	grep -m 1 'Verdict' logs/$(2).log || echo "mutant-proof-decoder: $(1), $(2) gave no verdict"
endef

# Pass only if the mutant is proved equal and the control is found different
# Exit 1 is the only exit that means a difference was found, so exit 2 (no answer) fails the control too.
.PHONY: mutant-proof-decoder
mutant-proof-decoder:
	@test -d "$(realpath build)" || { echo "mutant-proof-decoder: build is no folder"; exit 1; }
	@rm -rf $(DECODER_DIR) && mkdir -p $(DECODER_DIR)
	$(call decoder_variant,mutant,$(MUTANT_PATCH))
	$(call decoder_variant,control,$(DECODER_CONTROL_PATCH))
	@cd $(DECODER_DIR) || exit 1; \
	mutant_synth=$$(cat mutant/synthesis.rc); mutant_proof=$$(cat mutant/proof.rc); \
	control_synth=$$(cat control/synthesis.rc); control_proof=$$(cat control/proof.rc); \
	codes="mutant synthesis $$mutant_synth, mutant proof $$mutant_proof, control synthesis $$control_synth, control proof $$control_proof"; \
	if [ "$$mutant_synth" = 0 ] && [ "$$control_synth" = 0 ] && [ "$$mutant_proof" = 0 ] && [ "$$control_proof" = 1 ]; then \
	    echo "mutant-proof-decoder: PASS, $(DECODER_TOP) with $(notdir $(MUTANT_PATCH)) proved equal from reset and the control found different (exit codes: $$codes)"; \
	else \
	    echo "mutant-proof-decoder: FAIL, $(notdir $(MUTANT_PATCH)) not proved equal on $(DECODER_TOP) or the control not found different (exit codes: $$codes)"; exit 1; \
	fi
