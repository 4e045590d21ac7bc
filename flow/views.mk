# Hand-off views and their test

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK = $(FLOW_DIR)/views_work
VIEW_CORNERS = ss tt ff
views_finish = $(PYTHON) scripts/views_finish.py

.PHONY: views views-commit handoff-test

view_model = $(call run_stage,7_3_views_$(1),flow/views.tcl $(flow_common),7_2_views_sdc_func,TIMING_CORNERS=$(1) $(call pnr_command,flow/views.tcl),views_work/currant_msu_$(1).lib)
view_ports = $(call run_stage,7_4_views_ports_$(1),flow/views_ports.tcl $(FUNC_SDC) $(flow_common),6_final,TIMING_CORNERS=$(1) $(call pnr_command,flow/views_ports.tcl),views/currant_msu_func_$(1)_ports.tsv)

# Views of the final layout
# Each Liberty model and each port report is written in a session of its own corner.
views: final
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(call run_stage,7_1_views_abstract,flow/views_abstract.tcl $(flow_common),6_final,$(call pnr_command,flow/views_abstract.tcl),views_work/currant_msu.v)
	$(call run_stage,7_2_views_sdc_func,flow/views_sdc.tcl $(FUNC_SDC) $(flow_common),6_final,MODE=func TIMING_CORNERS='ss tt ff' $(call pnr_command,flow/views_sdc.tcl),views/currant_msu_func.sdc)
	$(call run_stage,7_2_views_sdc_shift,flow/views_sdc.tcl $(SHIFT_SDC) $(flow_common),6_final,MODE=shift TIMING_CORNERS='ss tt ff' $(call pnr_command,flow/views_sdc.tcl),views/currant_msu_shift.sdc)
	$(call view_model,ss)
	$(call view_model,tt)
	$(call view_model,ff)
	$(call view_ports,ss)
	$(call view_ports,tt)
	$(call view_ports,ff)
	$(views_finish) lef $(VIEWS_WORK)/currant_msu.lef $(VIEWS_DIR)/currant_msu.lef --generator 'flow/views_abstract.tcl (make views)'
	$(views_finish) verilog $(VIEWS_WORK)/currant_msu.v $(VIEWS_DIR)/currant_msu.v --generator 'flow/views_abstract.tcl (make views)'
	for corner in $(VIEW_CORNERS); do \
	    $(views_finish) liberty $(VIEWS_WORK)/currant_msu_$$corner.lib $(VIEWS_DIR)/currant_msu_$$corner.lib \
	        --clock $(VIEWS_WORK)/currant_msu_$$corner.clock --generator 'flow/views.tcl and scripts/views_finish.py (make views)' || exit 1; \
	done
	$(views_finish) spef $(VIEWS_WORK)/ss.spef $(VIEWS_DIR)/currant_msu_slow.spef --generator 'flow/views.tcl (make views), slow RC corner'
	$(views_finish) spef $(VIEWS_WORK)/ff.spef $(VIEWS_DIR)/currant_msu_fast.spef --generator 'flow/views.tcl (make views), fast RC corner'
	@lines=$$(diff $(VIEWS_WORK)/ss.spef $(VIEWS_WORK)/ff.spef | grep -c '^<'); \
	    echo "views: the kit has one set of RC rules, so the slow and fast SPEF are one extraction," \
	        "$$lines of $$(wc -l < $(VIEWS_WORK)/ss.spef) lines apart"
	$(PYTHON) scripts/scan_description.py --netlist $(VIEWS_DIR)/currant_msu.v --chains $(SCAN_CHAINS) \
	    --enable $(SCAN_ENABLE) --out $(VIEWS_DIR)/currant_msu_scan.json
	@ls -l $(VIEWS_DIR)

# Copy the reviewable views into the repository
# The netlist and the SPEF stay in the build folder, because each is several megabytes.
committed_views = currant_msu.lef $(foreach corner,$(VIEW_CORNERS),currant_msu_$(corner).lib currant_msu_func_$(corner)_ports.tsv) \
    currant_msu_func.sdc currant_msu_shift.sdc currant_msu_scan.json
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(committed_views)) views/
	@echo "views-commit: copied $(words $(committed_views)) views into views/"

# Hand-off test
# A top with two blocks and a register on every port is timed on the views, one corner a session.
HANDOFF_VIEWS ?= views
HANDOFF_CORNERS ?= ss ff
HANDOFF_FAULT ?=
HANDOFF_DIR ?= build/handoff_test
handoff_sta = openroad -no_init -no_splash -threads $(THREADS) -exit
handoff-test:
	@mkdir -p $(HANDOFF_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_FAULT='$(HANDOFF_FAULT)' HANDOFF_DIR=$(HANDOFF_DIR) \
	        $(handoff_sta) scripts/handoff_test.tcl 2>&1 | tee $(HANDOFF_DIR)/$$corner.log | grep -E '^handoff:'; \
	    grep -q '^handoff: [A-Z]* passed all' $(HANDOFF_DIR)/$$corner.log || status=1; \
	done; \
	passed=$$(cat $(addprefix $(HANDOFF_DIR)/,$(addsuffix .log,$(HANDOFF_CORNERS))) | grep -c '^handoff: PASS '); \
	failed=$$(cat $(addprefix $(HANDOFF_DIR)/,$(addsuffix .log,$(HANDOFF_CORNERS))) | grep -c '^handoff: FAIL '); \
	echo "handoff: $$passed passed, $$failed failed"; \
	exit $$status
