# Hand-off views and their test

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK = $(FLOW_DIR)/views_work
VIEW_CORNERS = ss tt ff
views_finish = $(PYTHON) scripts/views_finish.py

.PHONY: views views-build views-commit handoff-test

view_model = $(call run_stage,7_3_views_$(1),flow/views.tcl $(flow_common),7_2_views_sdc_func,TIMING_CORNERS=$(1) $(call pnr_command,flow/views.tcl),views_work/currant_msu_$(1).lib)
view_ports = $(call run_stage,7_4_views_ports_$(1),flow/views_ports.tcl $(FUNC_SDC) $(flow_common),6_final,TIMING_CORNERS=$(1) $(call pnr_command,flow/views_ports.tcl),views/currant_msu_func_$(1)_ports.tsv)

# Views of the final layout
views: final
	@$(MAKE) --no-print-directory views-build

# Views of the layout in FLOW_DIR
# Only 6_final.odb and 6_final.key are read, so a folder that holds nothing but a final layout
# (a metal-only revision) gets its views without the flow. Each Liberty model and each port
# report is written in a session of its own corner.
views-build:
	@for file in 6_final.odb 6_final.key; do \
	    test -s $(FLOW_DIR)/$$file || { echo "views-build: FAIL, no $(FLOW_DIR)/$$file"; exit 1; }; \
	done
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
# The netlist and the SPEF stay in the build folder, because each is several megabytes. The
# layout commits into views/ after the whole flow. A folder with only a final layout takes
# VIEWS_MAKE=views-build, with FLOW_DIR and VIEWS_COMMIT_DIR naming its folders.
VIEWS_COMMIT_DIR ?= views
VIEWS_MAKE ?= views
committed_views = currant_msu.lef $(foreach corner,$(VIEW_CORNERS),currant_msu_$(corner).lib currant_msu_func_$(corner)_ports.tsv) \
    currant_msu_func.sdc currant_msu_shift.sdc currant_msu_scan.json
views-commit: $(VIEWS_MAKE)
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(committed_views)) $(VIEWS_COMMIT_DIR)/
	@echo "views-commit: copied $(words $(committed_views)) views from $(VIEWS_DIR) into $(VIEWS_COMMIT_DIR)/"

# Hand-off test
# A top with two blocks and a register on every port is timed on each set of views, one corner
# a session: by default the layout's in views/. HANDOFF_VIEWS names a single set, and
# HANDOFF_BALANCE a set whose clock insertion the top balances the sets against.
HANDOFF_SETS ?= $(or $(HANDOFF_VIEWS),views)
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_FAULT ?=
HANDOFF_BALANCE ?=
HANDOFF_DIR ?= build/handoff_test
handoff_sta = openroad -no_init -no_splash -threads $(THREADS) -exit
handoff-test:
	@test -n '$(strip $(HANDOFF_SETS))' -a -n '$(strip $(HANDOFF_CORNERS))' || \
	    { echo "handoff: FAIL, no view set or no corner to test"; exit 1; }
	@status=0; summary=; passed_all=0; failed_all=0; broken=0; \
	for set in $(HANDOFF_SETS); do \
	    work=$(HANDOFF_DIR)/$$(echo $$set | tr / _)$(if $(HANDOFF_BALANCE),_balanced); \
	    mkdir -p $$work; \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$$work/$$corner.log; \
	        HANDOFF_VIEWS=$$set HANDOFF_CORNER=$$corner HANDOFF_FAULT='$(HANDOFF_FAULT)' HANDOFF_BALANCE='$(HANDOFF_BALANCE)' HANDOFF_DIR=$$work \
	            $(handoff_sta) scripts/handoff_test.tcl 2>&1 | tee $$log | grep -E '^handoff:'; \
	        passed=$$(grep -c '^handoff: PASS ' $$log); \
	        failed=$$(grep -c '^handoff: FAIL ' $$log); \
	        if grep -q '^handoff: .* passed all [0-9]* items$$' $$log; then verdict=pass; \
	        elif grep -q '^handoff: .* failed [0-9]* of [0-9]* items$$' $$log; then verdict=FAIL; status=1; \
	        else verdict="FAIL, no verdict, see $$log"; broken=$$((broken + 1)); status=1; fi; \
	        summary="$$summary$$(printf '\nhandoff:   %s at %s: %d passed, %d failed, %s' \
	            $$set $$(echo $$corner | tr a-z A-Z) $$passed $$failed "$$verdict")"; \
	        passed_all=$$((passed_all + passed)); \
	        failed_all=$$((failed_all + failed)); \
	    done; \
	done; \
	echo "handoff: items by view set and corner$$summary"; \
	echo "handoff: $$passed_all passed, $$failed_all failed, $$broken sessions without a verdict"; \
	exit $$status
