# HAND-OFF VIEWS
# Built from a final database and its siblings as they stand, and no stage of the flow is run for them. The
# database is the flow's final one unless HANDOFF_RESULTS names another. Up to three sessions run at once, one
# thread each, and each has a flow variant of its own, so that their run-time copies of the libraries stay apart.
HANDOFF_DIR ?= build/handoff
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DB := $(abspath $(HANDOFF_RESULTS))
HANDOFF_VIEWS = func_ss func_ff shift_ss shift_ff
HANDOFF_RUN = $(ORFS) WORK_HOME=$(HANDOFF_OUT)/work NUM_CORES=1 run HANDOFF_RESULTS=$(HANDOFF_DB) \
	HANDOFF_DIR=$(HANDOFF_OUT)
RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# $(call view_mode,func_ss) is func, $(call view_corner,func_ss) is slow
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(if $(filter ss,$(word 2,$(subst _, ,$(1)))),slow,fast)

.PHONY: handoff handoff-database handoff-files check-handoff test-handoff
.PRECIOUS: $(HANDOFF_OUT)/work/pfc_%/reference.tcl $(HANDOFF_OUT)/work/pfc_%/margins.tcl \
	$(HANDOFF_OUT)/work/pfc_%/driver.tcl
# The database is looked for here rather than named as a prerequisite, so that no rule can rebuild it.
handoff-database:
	@missing=$$(for file in $(addprefix $(HANDOFF_DB)/6_final.,odb gds v spef); do [ -s $$file ] || echo $$file; done); \
	[ -z "$$missing" ] || { echo "handoff: no final database in $(HANDOFF_DB), missing:" $$missing; exit 1; }

handoff: handoff-database
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/work
	$(MAKE) --no-print-directory -j3 handoff-files
	ls -l $(HANDOFF_OUT)

handoff-files: $(HANDOFF_OUT)/pfc.gds $(HANDOFF_OUT)/pfc.v $(HANDOFF_OUT)/pfc.lef $(HANDOFF_OUT)/pfc_ss.spef \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_OUT)/pfc_$(view).lib $(HANDOFF_OUT)/pfc_$(view).sdc)

$(HANDOFF_OUT)/pfc.gds: $(HANDOFF_DB)/6_final.gds
	cp $< $@

$(HANDOFF_OUT)/pfc.v: $(HANDOFF_DB)/6_final.v
	cp $< $@

$(HANDOFF_OUT)/pfc.lef: $(HANDOFF_DB)/6_final.odb scripts/handoff_lef.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl FLOW_VARIANT=lef RUN_LOG_NAME_STEM=handoff_lef

# The kit's extraction rules hold one RC corner, which sign-off extracts for SS and FF alike, so the flow's
# extraction serves both. A second corner in the rules would need an extraction of its own.
$(HANDOFF_OUT)/pfc_ss.spef: $(HANDOFF_DB)/6_final.spef
	test "$$(grep -c '^DensityModel' $(RC_RULES))" = 1
	cp $< $(HANDOFF_OUT)/pfc_ss.spef
	cp $< $(HANDOFF_OUT)/pfc_ff.spef

# Each mode and corner has a session of its own, because with several corners loaded the fast model gets the
# slow clock-to-output. The reference registers come from the block as signed off, the model and their latencies
# from the same constraints without port delays and with no driver on the clock ports.
$(HANDOFF_OUT)/work/pfc_%/reference.tcl: scripts/handoff_latency.tcl scripts/handoff_arrival.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_latency.tcl FLOW_VARIANT=latency_$* \
		RUN_LOG_NAME_STEM=handoff_latency_$* HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(call view_corner,$*) \
		HANDOFF_SDC=$(CURDIR)/constraints/$(call view_mode,$*).sdc > /dev/null

$(HANDOFF_OUT)/work/pfc_%/margins.tcl: $(HANDOFF_OUT)/work/pfc_%/reference.tcl scripts/handoff_model.tcl \
		scripts/handoff_arrival.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_model.tcl FLOW_VARIANT=model_$* \
		RUN_LOG_NAME_STEM=handoff_model_$* HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(call view_corner,$*) \
		HANDOFF_SDC=$(CURDIR)/constraints/$(call view_mode,$*).sdc > /dev/null

# The port driver's delay on each input pin of the model, as a top with the hand-off constraints computes it.
$(HANDOFF_OUT)/work/pfc_%/driver.tcl: $(HANDOFF_OUT)/work/pfc_%/margins.tcl $(HANDOFF_OUT)/pfc_%.sdc \
		$(HANDOFF_OUT)/pfc.v scripts/handoff_driver.tcl
	rm -f $@
	HANDOFF_WORK=$(HANDOFF_OUT)/work/pfc_$* HANDOFF_CORNER=$(call view_corner,$*) FLOW_HOME=$(FLOW_HOME) \
		HANDOFF_NETLIST=$(HANDOFF_OUT)/pfc.v HANDOFF_CONSTRAINTS=$(HANDOFF_OUT)/pfc_$*.sdc \
		sta -no_splash -exit scripts/handoff_driver.tcl > $(HANDOFF_OUT)/work/pfc_$*/driver.log 2>&1 \
		|| { tail -5 $(HANDOFF_OUT)/work/pfc_$*/driver.log; exit 1; }
	test -s $@

$(HANDOFF_OUT)/pfc_%.lib $(HANDOFF_OUT)/pfc_%_min.lib: $(HANDOFF_OUT)/work/pfc_%/margins.tcl \
		$(HANDOFF_OUT)/work/pfc_%/driver.tcl scripts/handoff_liberty.tcl
	cd $(HANDOFF_OUT)/work/pfc_$* && tclsh $(CURDIR)/scripts/handoff_liberty.tcl first.lib \
		$(if $(filter func,$(call view_mode,$*)),second.lib,-) margins.tcl driver.tcl $(HANDOFF_OUT)/pfc_$*.lib

$(HANDOFF_OUT)/pfc_%.sdc: $(HANDOFF_OUT)/work/pfc_%/margins.tcl $(HANDOFF_OUT)/pfc.v scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py $(call view_mode,$*) $(word 2,$(subst _, ,$*)) $(HANDOFF_OUT)/work/pfc_$* \
		$(HANDOFF_OUT)/pfc.v $@

# OWN CHECK OF THE VIEWS
# The LEF must match the GDS in outline and pins. Each model, in a top with the hand-off constraints and the
# specified port drivers and loads, must give every port the block's own setup and hold slack, from
# CHECK_OPTIMISM_PS more to CHECK_PESSIMISM_PS less.
CHECK_OPTIMISM_PS ?= 12
CHECK_PESSIMISM_PS ?= 75
CHECK_RUN = $(ORFS) WORK_HOME=$(HANDOFF_OUT)/work NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/check_handoff.tcl \
	CHECK_ROOT=$(CURDIR) CHECK_RESULTS=$(HANDOFF_DB) CHECK_WORK=$(HANDOFF_OUT)/check

# The top is read by sta, which needs no technology LEF.
CHECK_TOP = CHECK_ROLE=top FLOW_HOME=$(FLOW_HOME) CHECK_ROOT=$(CURDIR) CHECK_HANDOFF=$(HANDOFF_OUT) \
	CHECK_WORK=$(HANDOFF_OUT)/check CHECK_OPTIMISM_PS=$(CHECK_OPTIMISM_PS) CHECK_PESSIMISM_PS=$(CHECK_PESSIMISM_PS)

check-handoff: handoff-database
	mkdir -p $(HANDOFF_OUT)/check
	$(MAKE) --no-print-directory -j3 -k $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_OUT)/check/block_$(view).tsv)
	@status=0; \
	$(PYTHON_EXE) scripts/check_handoff_layout.py $(HANDOFF_OUT)/pfc.lef $(HANDOFF_OUT)/pfc.gds || status=1; \
	$(foreach view,$(HANDOFF_VIEWS),$(CHECK_TOP) CHECK_MODE=$(call view_mode,$(view)) \
		CHECK_CORNER=$(call view_corner,$(view)) sta -no_splash -exit scripts/check_handoff.tcl \
		> $(HANDOFF_OUT)/check/top_$(view).log 2>&1 || status=1; \
		grep -E '^(FAIL|RESULT|check_handoff)' $(HANDOFF_OUT)/check/top_$(view).log;) \
	exit $$status

# The block's own timing is kept between runs of the check, since only the views change.
$(HANDOFF_OUT)/check/block_%.tsv: $(HANDOFF_DB)/6_final.odb scripts/check_handoff.tcl
	$(CHECK_RUN) FLOW_VARIANT=check_block_$* RUN_LOG_NAME_STEM=check_block_$* CHECK_ROLE=block \
		CHECK_MODE=$(call view_mode,$*) CHECK_CORNER=$(call view_corner,$*) > /dev/null

test-handoff:
	tests/check_handoff_fails.sh $(HANDOFF_OUT) $(HANDOFF_DB)
