# FUNCTIONAL ECO 1 ON THE ROUTED BLOCK
# Release 1.4's final database is the start. The planner copies the fan-in cones of the registers whose next
# state changed from the patched netlist into it, and the build places the new cells with every start cell
# locked, routes the changed nets and their neighbours, and fills. Setup and hold are then repaired by the
# release's own ECO stages, run in the flow variant eco1, and the final stage writes the views.
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/pfc/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/pfc/eco1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
ECO1_NETLIST = $(ECO_FLOW_WORK)/results/asap7/pfc/base/1_2_yosys.v
ECO1_LIBERTY = $(foreach group,SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz \
	OA_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))
ECO1_SCAN_MAP = $(foreach drive,1 2 3,DFFHQNx$(drive)_ASAP7_75t_L=SDFHx$(drive)_ASAP7_75t_L)
ECO1_INPUTS = flow/eco1_dump.tcl flow/eco1_netlist.tcl flow/eco1_build.tcl flow/eco1_fill.tcl scripts/eco_cones.py \
	$(ECO_INPUTS) $(ECO_HOLD_INPUTS) $(FINAL_INPUTS) $(FLOW_RESULTS)/.stamp_final $(ECO1_NETLIST)

.PHONY: eco1-plan eco1-db
eco1-plan: $(FLOW_RESULTS)/6_final.odb eco-synth
	mkdir -p $(ECO1_RESULTS)
	test -s $(ECO1_RESULTS)/eco1_plan.txt || { \
		$(ECO1_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_dump.tcl RUN_LOG_NAME_STEM=5_0_eco1_dump \
			PFC_ECO_START=$(FLOW_RESULTS)/6_final.odb PFC_ECO_DUMP=$(ECO1_RESULTS)/eco1_routed.txt && \
		python3 scripts/eco_cones.py --routed $(ECO1_RESULTS)/eco1_routed.txt --new $(ECO1_NETLIST) \
			--liberty $(ECO1_LIBERTY) --inserted 'scan_out*' --scan-map $(ECO1_SCAN_MAP) \
			--chains $(FLOW_RESULTS)/scan_chains.txt --chains-out $(ECO1_RESULTS)/scan_chains.txt \
			--work $(ECO1_RESULTS) --report $(ECO1_RESULTS)/eco1_report.txt --plan $(ECO1_RESULTS)/eco1_plan.txt.part && \
		mv $(ECO1_RESULTS)/eco1_plan.txt.part $(ECO1_RESULTS)/eco1_plan.txt; }
	head -8 $(ECO1_RESULTS)/eco1_report.txt

# PLANNER SELF-TEST
# Tiny cases in tests/cases, no build needed. The false endpoint case is a known miss of the planner.
.PHONY: test-eco-cones
test-eco-cones:
	FLOW_HOME=$(FLOW_HOME) tests/eco_cones_fails.sh

# The stages below take the paths of the variant; the recipes are the release's own (mk/flow.mk).
eco1-db: STAGE_RESULTS = $(ECO1_RESULTS)
eco1-db: STAGE_LOGS = $(ECO1_LOGS)
eco1-db: STAGE_ORFS = $(ECO1_ORFS)
eco1-db: STAGE_ECO_RUN = $(ECO1_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
eco1-db: $(FLOW_RESULTS)/6_final.odb eco-synth
	$(KEEP) check $(ECO1_RESULTS) eco1 none "" $(ECO1_INPUTS)
	$(MAKE) --no-print-directory eco1-plan
	test -e $(ECO1_RESULTS)/5_3_eco1_route.odb || \
		$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_build.tcl RUN_LOG_NAME_STEM=5_3_eco1_build \
			PFC_ECO_START=$(FLOW_RESULTS)/6_final.odb PFC_ECO_PLAN=$(ECO1_RESULTS)/eco1_plan.txt
	test -e $(ECO1_RESULTS)/5_3_fillcell.odb || \
		$(ECO1_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_fill.tcl RUN_LOG_NAME_STEM=5_3_eco1_fill
	$(eco_setup_body)
	$(eco_hold_body)
	test -e $(ECO1_RESULTS)/6_final.gds || { \
		cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
		$(ECO1_ORFS) do-finish && $(ECO1_ORFS) do-gds; }
	$(KEEP) done $(ECO1_RESULTS) eco1 none "" $(ECO1_INPUTS)

eco1: eco1-frozen

# FROZEN LIST
# The cells that the ECO added and removed, by name, for the [frozen] table of signoff/pfc_eco1.toml. The list is
# written again from each run's databases, and a run whose list differs from the committed one says so.
ECO1_EXCEPT = signoff/pfc_eco1.except.toml
.PHONY: eco1-frozen
eco1-frozen: eco1-db
	$(ECO1_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_dump.tcl RUN_LOG_NAME_STEM=6_9_eco1_dump \
		PFC_ECO_START=$(ECO1_RESULTS)/6_final.odb PFC_ECO_DUMP=$(ECO1_RESULTS)/eco1_final.txt > /dev/null
	cp $(ECO1_EXCEPT) $(ECO1_RESULTS)/eco1_except_committed.toml 2>/dev/null || true
	python3 scripts/eco_frozen.py $(ECO1_RESULTS)/eco1_routed.txt $(ECO1_RESULTS)/eco1_final.txt --toml $(ECO1_EXCEPT)
	cmp -s $(ECO1_EXCEPT) $(ECO1_RESULTS)/eco1_except_committed.toml && echo "eco1-frozen: $(ECO1_EXCEPT) as committed" \
		|| echo "eco1-frozen: $(ECO1_EXCEPT) differs from the committed list"
