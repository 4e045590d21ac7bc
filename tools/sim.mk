# Testbench runs in Poppy and Verilator

BENCH_DIR ?= build/bench
BENCH_TOP ?= currant_msu_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1
BENCH_TESTS ?= workload sizes coding_order wb_sweep reconfig extremes backpressure reset reset_pulse record idle reset_gates
BENCH_PLUSARGS ?=
BENCH_THREADS ?= 4

# The RTL instantiates the kit's clock-gate cell, whose model is read in place.
# tb/bench.f binds a monitor into that cell, and +watch_gates makes a run fail without it.
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL ?= rtl/files.f
BENCH_TB ?= tb/bench.f
BENCH_FILES := -f $(BENCH_RTL) -f rtl/models.f -v $(BENCH_CELLS) -f $(BENCH_TB)
BENCH_SOURCES := $(shell cat $(BENCH_RTL) rtl/models.f $(BENCH_TB) 2>/dev/null | grep -v '^\s*[-+/]')

VERILATOR ?= verilator
POPPY ?= poppy

# Judge one log: exit 0, BENCH PASS as the last line, no BENCH FAIL
# Lines that start with "- " are the simulator's own report after $$finish and are skipped.
# Usage: $(call bench_verdict,LOG,RC,TEST)
define bench_verdict
if [ $(2) -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
  passed=$$((passed + 1)); echo "PASS $(3) ($$seconds s)"; \
else \
  failed=$$((failed + 1)); echo "FAIL $(3) ($$seconds s): $$(grep -m 1 'BENCH FAIL' $(1) || tail -n 1 $(1))"; \
fi
endef

.PHONY: bench bench-verilator

# Run every case in Poppy
bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/poppy/$$test.log; \
	  echo "poppy: $$test"; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache +test=$$test +seed=$(BENCH_SEED) +watch_gates $(BENCH_PLUSARGS) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call bench_verdict,$$log,$$rc,$$test); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Build the bench once in Verilator, as sign-off does
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "verilator: building $(BENCH_TOP)"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) $(BENCH_FILES) -Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Run every case in Verilator
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator/$$test.log; \
	  echo "verilator: $$test"; \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$(BENCH_SEED) +watch_gates $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call bench_verdict,$$log,$$rc,$$test); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state check of the control outputs after reset, in Poppy
# Poppy starts every register and memory at X, so the check needs no option for it.
XCHECK_DIR ?= build/xcheck
XCHECK_TOP ?= currant_msu_xcheck_tb
XCHECK_CASE ?= record
XCHECK_RESET_EDGES ?= 1
XCHECK_RTL ?= rtl/files.f
XCHECK_TB ?= tb/xcheck.f
XCHECK_FILES = -f $(XCHECK_RTL) -f rtl/models.f -v $(BENCH_CELLS) -f $(XCHECK_TB)

.PHONY: xcheck

xcheck: $(BENCH_SOURCES) $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)
	@passed=0; failed=0; \
	log=$(XCHECK_DIR)/xcheck.log; \
	echo "poppy: four-state check on $(XCHECK_CASE) (reset edges: $(XCHECK_RESET_EDGES))"; \
	start=$$(date +%s.%N); \
	$(POPPY) sim $(XCHECK_FILES) --top $(XCHECK_TOP) --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	  --cache $(XCHECK_DIR)/cache +test=$(XCHECK_CASE) +reset_edges=$(XCHECK_RESET_EDGES) \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	$(call bench_verdict,$$log,$$rc,xcheck); \
	[ $$failed -eq 0 ]

# Gate-level runs of the scan and power checks
# The kit's cell models run from X without their specify blocks. The scripts fill in the
# fields in braces.
netlist_sim_command = $(POPPY) sim -nospecify --threads {threads} --cache {work}/cache -f {files} --top {top} {plusargs}
