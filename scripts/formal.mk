# Property proofs in SymbiYosys

# Mutant 108 hazard
# Proves that the register that mutant 108 changes is never copied while it may differ, covers
# the two conditions that make the proof meaningful, and runs the same proof on the RTL with the
# control patch, which must fail. Only that outcome passes.
HAZARD_DIR ?= build/mutant_hazard
HAZARD_CONTROL_PATCH ?= tests/cases/mutants/108_hazard_control.patch
HAZARD_TIMEOUT_S ?= 600
hazard_rtl = $(shell cat rtl/files.f rtl/models.f)

# Run one job and keep its exit code: $(call hazard_job,NAME)
define hazard_job
	@cd $(HAZARD_DIR) && start=$$(date +%s); \
	sby -f $(1).sby > $(1).log 2>&1; rc=$$?; echo $$rc > $(1).rc; \
	echo "mutant-hazard: $(1) exit $$rc after $$(( $$(date +%s) - start )) s"; \
	grep -E 'DONE|failed assertion|Reached cover|Unreached' $(1).log | sed 's/^SBY [0-9:]* /  /'
endef

.PHONY: mutant-hazard
mutant-hazard:
	@command -v sby > /dev/null || { echo "mutant-hazard: sby not found"; exit 1; }
	@rm -rf $(HAZARD_DIR) && mkdir -p $(HAZARD_DIR)/control_rtl
	@cp --parents $(hazard_rtl) $(HAZARD_DIR)/control_rtl/
	@patch -s -p1 -d $(HAZARD_DIR)/control_rtl < $(HAZARD_CONTROL_PATCH)
	@if diff -q -r rtl $(HAZARD_DIR)/control_rtl/rtl > /dev/null; then echo "mutant-hazard: the control patch changed nothing"; exit 1; fi
	$(PYTHON) scripts/hazard_sby.py --root . --mode prove --timeout $(HAZARD_TIMEOUT_S) --out $(HAZARD_DIR)/prove.sby
	$(PYTHON) scripts/hazard_sby.py --root . --mode cover --timeout $(HAZARD_TIMEOUT_S) --out $(HAZARD_DIR)/cover.sby
	$(PYTHON) scripts/hazard_sby.py --root $(HAZARD_DIR)/control_rtl --mode prove --timeout $(HAZARD_TIMEOUT_S) --out $(HAZARD_DIR)/control.sby
	$(call hazard_job,prove)
	$(call hazard_job,cover)
	$(call hazard_job,control)
	@cd $(HAZARD_DIR) && prove=$$(cat prove.rc); cover=$$(cat cover.rc); control=$$(cat control.rc); \
	codes="prove $$prove, cover $$cover, control $$control"; \
	reached=$$(grep -c 'Reached cover' cover.log); \
	if [ "$$prove" = 0 ] && [ "$$cover" = 0 ] && [ "$$reached" = 2 ] && [ "$$control" = 2 ]; then \
	    echo "mutant-hazard: PASS, mutant 108's register is never copied while it may differ, both covers reached, the control fails (exit codes: $$codes)"; \
	else \
	    echo "mutant-hazard: FAIL (exit codes: $$codes; $$reached of 2 covers reached; the control must exit 2)"; exit 1; \
	fi
