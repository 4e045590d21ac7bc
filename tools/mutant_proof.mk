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

# Proofs on part of the unit
# Each variant of a part is synthesized with the part as the top, the netlist is proved against
# its own RTL, and then against the unchanged RTL from a reset. The reset is held two cycles as in
# the unit's proof, although the parts take rst_n directly. A difference leaves its waves in
# proof.vcd.
part_reset = echo "reset: {rst_n: 0}"; echo "reset_cycles: 2"; echo "trace_vcd: 'proof.vcd'";

# Build one variant and run its two proofs: $(call part_variant,TARGET,FOLDER,TOP,RTL,EXTRA,VARIANT,PATCH)
# The RTL files are copied and patched, and the extra sources are read as they are.
define part_variant
	@echo "$(1): $(6), applying $(7)"
	@mkdir -p $(2)/$(6)/in $(2)/$(6)/rtl_copy $(2)/$(6)/synth/reports $(2)/$(6)/logs
	@cp --parents $(4) $(2)/$(6)/rtl_copy/
	@patch -s -p1 -d $(2)/$(6)/rtl_copy < $(7)
	@changed=0; for file in $(4); do cmp -s $$file $(2)/$(6)/rtl_copy/$$file || changed=1; done; \
	if [ $$changed = 0 ]; then echo "$(1): $(7) changed nothing"; exit 1; fi
	@printf '%s\n' $(addprefix $(2)/$(6)/rtl_copy/,$(4)) $(5) > $(2)/$(6)/files.f

	@echo "$(1): $(6), synthesizing $(3)"
	@DESIGN_NAME=$(3) RESULTS_DIR=$(2)/$(6)/synth REPORTS_DIR=$(2)/$(6)/synth/reports \
	    RTL_FILE_LIST=$(2)/$(6)/files.f $(synth_command) > $(2)/$(6)/logs/synth.log 2>&1 || \
	    { tail -n 20 $(2)/$(6)/logs/synth.log; exit 1; }
	@cp $(2)/$(6)/synth/1_synth.v $(2)/$(6)/in/netlist.v
	@cp -r $(2)/$(6)/synth/1_synth_stages $(2)/$(6)/in/stages

	@echo "$(1): $(6), writing the references"
	@$(SYNTH_TOOL) ref --top $(3) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(2)/$(6)/in/original.v $(4) $(5) > $(2)/$(6)/logs/ref_original.log 2>&1
	@$(SYNTH_TOOL) ref --top $(3) $(addprefix --lib ,$(mutant_libs)) \
	    -o $(2)/$(6)/in/mutant.v $(addprefix $(2)/$(6)/rtl_copy/,$(4)) $(5) > $(2)/$(6)/logs/ref_mutant.log 2>&1
	@cmp -s $(2)/$(6)/in/original.v.boxes $(2)/$(6)/in/mutant.v.boxes
	@cp $(2)/$(6)/in/original.v.boxes $(2)/$(6)/in/boxes

	$(call mutant_job,synthesis,mutant,,$(2)/$(6),$(3))
	$(call mutant_job,proof,original,$(part_reset),$(2)/$(6),$(3))
	$(call part_run,$(1),$(2),$(6),synthesis)
	$(call part_run,$(1),$(2),$(6),proof)
endef

# Run a job and keep its exit code for the verdict: $(call part_run,TARGET,FOLDER,VARIANT,NAME)
define part_run
	@echo "$(1): $(3), $(4) running"
	@cd $(2)/$(3) || exit 1; start=$$(date +%s); \
	$(call equiv_command,$(4).yaml) > logs/$(4).log 2>&1; rc=$$?; echo $$rc > $(4).rc; \
	echo "$(1): $(3), $(4) exit $$rc after $$(( $$(date +%s) - start )) s"; \
	grep -m 1 'Found difference' logs/$(4).log; \
	grep -m 1 'Verdict' logs/$(4).log || echo "$(1): $(3), $(4) gave no verdict"
endef

# Pass only if the mutant is proved equal and the control is found different: $(call part_verdict,TARGET,FOLDER,TOP)
# Exit 1 is the only exit that means a difference was found, so exit 2 (no answer) fails the control too.
define part_verdict
	@cd $(2) || exit 1; \
	mutant_synth=$$(cat mutant/synthesis.rc); mutant_proof=$$(cat mutant/proof.rc); \
	control_synth=$$(cat control/synthesis.rc); control_proof=$$(cat control/proof.rc); \
	codes="mutant synthesis $$mutant_synth, mutant proof $$mutant_proof, control synthesis $$control_synth, control proof $$control_proof"; \
	if [ "$$mutant_synth" = 0 ] && [ "$$control_synth" = 0 ] && [ "$$mutant_proof" = 0 ] && [ "$$control_proof" = 1 ]; then \
	    echo "$(1): PASS, $(3) with $(notdir $(MUTANT_PATCH)) proved equal from reset and the control found different (exit codes: $$codes)"; \
	else \
	    echo "$(1): FAIL, $(notdir $(MUTANT_PATCH)) not proved equal on $(3) or the control not found different (exit codes: $$codes)"; exit 1; \
	fi
endef

# Proof on the decoder alone
DECODER_TOP = msu_decoder
DECODER_CONTROL_PATCH ?= tests/cases/mutants/108_control_stuck_low.patch
DECODER_DIR ?= $(realpath build)/mutant_proof_decoder
decoder_rtl = rtl/msu_clock_gate.sv rtl/msu_decoder.sv

.PHONY: mutant-proof-decoder
mutant-proof-decoder:
	@test -d "$(realpath build)" || { echo "mutant-proof-decoder: build is no folder"; exit 1; }
	@rm -rf $(DECODER_DIR) && mkdir -p $(DECODER_DIR)
	$(call part_variant,mutant-proof-decoder,$(DECODER_DIR),$(DECODER_TOP),$(decoder_rtl),,mutant,$(MUTANT_PATCH))
	$(call part_variant,mutant-proof-decoder,$(DECODER_DIR),$(DECODER_TOP),$(decoder_rtl),,control,$(DECODER_CONTROL_PATCH))
	$(call part_verdict,mutant-proof-decoder,$(DECODER_DIR),$(DECODER_TOP))

# Proof on the decoder and its reader
# The pair holds msu_decoder and msu_neighbor wired as in the unit. Every input of the two is a
# port, and so is every output that leaves the pair. The slot fields and the record that only the
# neighbor reads stay inside, so the proof compares what the rest of the unit sees. The neighbor
# reads the head of cmd's input stage as the decoder does, and the stage's skid entry, which lies
# outside the pair, comes in as cmd_held_valid and cmd_held_seq.
PAIR_TOP = msu_decoder_neighbor
PAIR_CONTROL_PATCH ?= $(DECODER_CONTROL_PATCH)
PAIR_DIR ?= $(realpath build)/mutant_proof_pair
pair_rtl = rtl/msu_clock_gate.sv rtl/msu_sram_256x128.sv rtl/msu_decoder.sv rtl/msu_neighbor.sv
pair_wrapper = $(PAIR_DIR)/wrapper/$(PAIR_TOP).sv

define pair_source
// Decoder and neighbor pair, written by make mutant-proof-pair

module msu_decoder_neighbor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,
  input  logic              cmd_pending,
  input  logic              res_fire,
  input  logic              block_done,
  input  logic              block_done_slot,
  output logic [1:0]        slot_valid,
  output logic [1:0][15:0]  slot_tag,
  output logic [1:0][1:0]   slot_size,
  output logic [1:0][15:0]  slot_lambda,
  output logic [1:0][239:0] slot_rates,
  output logic              mask_wr_valid,
  output logic [9:0]        mask_wr_addr,
  output logic [223:0]      mask_wr_data,
  input  logic              wb_valid,
  output logic              wb_ready,
  input  logic [63:0]       wb_data,
  input  logic              wb_pending,
  input  logic              cmd_held_valid,
  input  logic [7:0]        cmd_held_seq,
  input  logic              release_block,
  output logic              ready_next,
  output logic [255:0]      above,
  output logic [255:0]      left,
  output logic [7:0]        dc_value,
  output logic              loop_forward
);

  logic [1:0][11:3] slot_x;
  logic [1:0][5:3]  slot_y;
  logic [1:0][7:0]  slot_wait_seq;
  logic [1:0]       slot_wait;
  logic [1:0]       slot_have_left;
  logic [1:0]       slot_have_above;
  logic             record_set;
  logic [7:0]       record_value;

  msu_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_pending    (cmd_pending),
    .res_fire       (res_fire),
    .block_done     (block_done),
    .block_done_slot(block_done_slot),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .slot_wait_seq  (slot_wait_seq),
    .slot_wait      (slot_wait),
    .slot_have_left (slot_have_left),
    .slot_have_above(slot_have_above),
    .slot_size      (slot_size),
    .slot_lambda    (slot_lambda),
    .slot_rates     (slot_rates),
    .record_set     (record_set),
    .record_value   (record_value),
    .mask_wr_valid  (mask_wr_valid),
    .mask_wr_addr   (mask_wr_addr),
    .mask_wr_data   (mask_wr_data)
  );

  msu_neighbor u_neighbor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .wb_pending     (wb_pending),
    .record_set     (record_set),
    .record_value   (record_value),
    .cmd_beat_valid (cmd_valid),
    .cmd_beat_ready (cmd_ready),
    .cmd_beat_seq   (cmd_data[47:40]),
    .cmd_held_valid (cmd_held_valid),
    .cmd_held_seq   (cmd_held_seq),
    .slot_valid     (slot_valid),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .slot_size      (slot_size),
    .slot_wait      (slot_wait),
    .slot_wait_seq  (slot_wait_seq),
    .slot_have_above(slot_have_above),
    .slot_have_left (slot_have_left),
    .release_block  (release_block),
    .ready_next     (ready_next),
    .above          (above),
    .left           (left),
    .dc_value       (dc_value),
    .loop_forward   (loop_forward)
  );

endmodule
endef

.PHONY: mutant-proof-pair
mutant-proof-pair: export PAIR_SOURCE = $(pair_source)
mutant-proof-pair:
	@test -d "$(realpath build)" || { echo "mutant-proof-pair: build is no folder"; exit 1; }
	@rm -rf $(PAIR_DIR) && mkdir -p $(PAIR_DIR)/wrapper
	@printf '%s\n' "$$PAIR_SOURCE" > $(pair_wrapper)
	$(call part_variant,mutant-proof-pair,$(PAIR_DIR),$(PAIR_TOP),$(pair_rtl),$(pair_wrapper),mutant,$(MUTANT_PATCH))
	$(call part_variant,mutant-proof-pair,$(PAIR_DIR),$(PAIR_TOP),$(pair_rtl),$(pair_wrapper),control,$(PAIR_CONTROL_PATCH))
	$(call part_verdict,mutant-proof-pair,$(PAIR_DIR),$(PAIR_TOP))
