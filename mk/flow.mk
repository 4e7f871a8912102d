# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
FLOW_WORK ?= $(CURDIR)/build/pfc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pfc/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pfc/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan twin, so Yosys must map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, and its results are kept otherwise, whatever the
# files' dates (scripts/flow_keep.sh). Each stamp also covers the stage before.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = constraints/func.sdc flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS = flow/slew_limit.tcl flow/pins.tcl flow/scan_stitch.tcl flow/check_place.tcl flow/check_supply.tcl
CTS_INPUTS = flow/slew_limit.tcl flow/pre_cts.tcl flow/cts_span.tcl flow/cts_skew.tcl flow/cts_extremes.tcl flow/cts_taps.tcl flow/scan_restitch.tcl flow/post_cts.tcl flow/tst_balance.tcl flow/hold_cells.tcl flow/hold_corner.tcl flow/corner_libs.tcl scripts/clock_latency.tcl
ROUTE_INPUTS = flow/check_supply.tcl flow/slew_limit.tcl
ECO_INPUTS = flow/eco.tcl flow/routed_rc.tcl flow/corner_libs.tcl flow/layer_rc.tcl constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS = flow/layer_rc.tcl
KEEP = scripts/flow_keep.sh

# $(call stage,NAME,PREVIOUS,PREFIX,ORFS TARGET)
define stage
	$(KEEP) check $(FLOW_RESULTS) $(1) $(2) $(3) $($(shell echo $(1) | tr a-z A-Z)_INPUTS)
	$(ORFS) $(4)
	$(KEEP) done $(FLOW_RESULTS) $(1) $(2) $(3) $($(shell echo $(1) | tr a-z A-Z)_INPUTS)
endef

# STAGES
.PHONY: synth floorplan place cts route eco final gds flow-clean flow-sdc
synth:
	$(call stage,synth,none,1_,synth)

# A constraint change restarts the flow at floorplan, not at synthesis.
flow-sdc: synth
	cmp -s constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc || cp constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc

floorplan: flow-sdc
	$(call stage,floorplan,synth,2_,floorplan)

# A constraint that matches nothing is only a warning in OpenSTA, so the logs are searched for it.
place: floorplan
	$(call stage,place,floorplan,3_,place)
	! grep -H -E 'STA-(0363|0364|0365|0366|0367|0471)' $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log

# The test legs of the root muxes are balanced in shift mode (flow/tst_balance.tcl), and hold is then repaired
# again with one mode and corner loaded in each session (flow/hold_corner.tcl).
HOLD_SESSIONS = func:fast func:slow shift:fast shift:slow
cts: place
	$(KEEP) check $(FLOW_RESULTS) cts place 4_ $(CTS_INPUTS)
	$(ORFS) cts
	test -e $(FLOW_RESULTS)/4_2_hold.done || { \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tst_balance.tcl RUN_LOG_NAME_STEM=4_2_tst_balance && \
		$(foreach session,$(HOLD_SESSIONS),$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_corner.tcl \
			RUN_LOG_NAME_STEM=4_2_hold_$(subst :,_,$(session)) PFC_HOLD_MODE=$(word 1,$(subst :, ,$(session))) \
			PFC_HOLD_CORNER=$(word 2,$(subst :, ,$(session))) && ) touch $(FLOW_RESULTS)/4_2_hold.done; }
	$(KEEP) done $(FLOW_RESULTS) cts place 4_ $(CTS_INPUTS)

route: cts
	$(call stage,route,cts,5_,route)

# Setup left after routing is closed by swapping cells on the failing paths to their SLVT twins, which have the
# same footprint and pins, so no wire moves. A round judges setup at the slow corner and then hold in one session
# for each mode and corner. A swap that breaks hold there is taken back and kept out of the next round, and the
# rounds end once no session takes one back. The thread count is fixed, so that a rerun gives the same swaps.
ECO_HOLD_SESSIONS = func:fast shift:fast shift:slow
ECO_ROUNDS = 1 2 3
ECO_RUN = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
# The ECO stages also serve a functional ECO in a flow variant of its own (eco/layout_eco1.mk), which sets these.
STAGE_RESULTS = $(FLOW_RESULTS)
STAGE_LOGS = $(FLOW_LOGS)
STAGE_ORFS = $(ORFS)
STAGE_ECO_RUN = $(ECO_RUN)
define eco_setup_body
test -e $(STAGE_RESULTS)/5_4_eco.done || { \
	rm -f $(STAGE_RESULTS)/5_4_*; \
	for round in $(ECO_ROUNDS); do \
		$(STAGE_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_setup_$$round PFC_ECO_STEP=setup || exit 1; \
		cp $(STAGE_RESULTS)/5_4_eco_swaps.txt $(STAGE_RESULTS)/5_4_eco_setup.txt; \
		$(foreach session,$(ECO_HOLD_SESSIONS),$(STAGE_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_hold_$(subst :,_,$(session))_$$round \
			PFC_ECO_STEP=hold PFC_ECO_MODE=$(word 1,$(subst :, ,$(session))) \
			PFC_ECO_CORNER=$(word 2,$(subst :, ,$(session))) || exit 1; ) \
		cmp -s $(STAGE_RESULTS)/5_4_eco_swaps.txt $(STAGE_RESULTS)/5_4_eco_setup.txt && break; \
	done; \
	$(STAGE_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_write PFC_ECO_STEP=write && touch $(STAGE_RESULTS)/5_4_eco.done; }
endef
eco: route
	$(KEEP) check $(FLOW_RESULTS) eco route 5_4_ $(ECO_INPUTS)
	$(eco_setup_body)
	$(KEEP) done $(FLOW_RESULTS) eco route 5_4_ $(ECO_INPUTS)

# Hold left after the ECO is repaired by delay cells at the failing endpoints, planned in one session for each
# mode and corner on the routed extraction: the fast corner to a margin, the slow corner to zero. A session
# that finds setup at the slow corner under its margin takes cells back. The cells are then placed with every
# other cell locked, and the nets that they split lose their wires. The router still runs pin access and its
# first iteration over the whole block (on 4 threads, 23 minutes and then 13 GB before a tenth of the tiles), so
# the build runs on every thread, and the clock stage's fast hold sessions repair to twice the flow margin so
# that few endpoints are left for it. Rerouting moves the hold of nets beside the new cells: in run
# full-233e33c two endpoints that the plan had left at 3.1 ps or more missed by up to 2.4 ps after the build.
# So while a report session finds an endpoint under zero, another round plans and builds on what the last one
# left, up to three rounds.
# The first round starts with a session that measures each clock tree in func at SS on the routed extraction
# and plans delay cells before its earliest clock units while its register spread exceeds an aim
# (flow/eco_hold.tcl, CLOCK SKEW). A second session measures each tree in shift at SS with those delays added
# and plans more delay cells on the test legs of the root muxes, so that the trees overlap (TEST LEGS). The plan
# sessions then repair hold with all these cells in place, and the build places them as it places the others. After each build, the nets that the router's report names, and any that a
# stop of the router (DRT-1231) left without wires, are routed again, one attempt in each session
# (flow/eco_repair.tcl), before the report sessions extract the block.
ECO_HOLD_INPUTS = flow/eco_hold.tcl flow/eco_repair.tcl flow/drt_stop.tcl flow/routed_rc.tcl flow/corner_libs.tcl flow/layer_rc.tcl constraints/func.sdc constraints/shift.sdc scripts/clock_latency.tcl
ECO_HOLD_SESSIONS = func:fast shift:fast func:slow shift:slow
ECO_HOLD_ROUNDS = 1 2 3
ECO_HOLD_RUN = $(STAGE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl
eco_hold_session = $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=5_5_eco_hold_$(1)_$(subst :,_,$(2))$$suffix PFC_ECO_HOLD_STEP=$(1) \
	PFC_ECO_HOLD_ROUND=$$round PFC_ECO_HOLD_MODE=$(word 1,$(subst :, ,$(2))) PFC_ECO_HOLD_CORNER=$(word 2,$(subst :, ,$(2)))
# Marker repair on database $(1) after the build whose report is $(2)_drc.rpt, one attempt in each session
# (flow/eco_repair.tcl), while an attempt leaves the file 5_5_eco_hold_repair.again; logs and reports end in $(3).
ECO_REPAIR_ATTEMPTS = 6
eco_repair = for attempt in $$(seq $(ECO_REPAIR_ATTEMPTS)); do \
	$(STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_repair$(3)_$$attempt \
		PFC_REPAIR_DB=$(1) PFC_REPAIR_STEM=$(2) PFC_REPAIR_SUFFIX=$(3) PFC_REPAIR_ATTEMPT=$$attempt \
		PFC_REPAIR_ATTEMPTS=$(ECO_REPAIR_ATTEMPTS) || exit 1; \
	test -e $(STAGE_RESULTS)/5_5_eco_hold_repair.again || break; done
.PHONY: eco_hold
define eco_hold_body
test -e $(STAGE_RESULTS)/5_5_eco_hold.done || { \
	rm -f $(STAGE_RESULTS)/5_5_* $(STAGE_LOGS)/5_5_*; \
	for round in $(ECO_HOLD_ROUNDS); do \
		suffix=; [ $$round = 1 ] || suffix=_round$$round; \
		{ [ $$round != 1 ] || $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=5_5_eco_hold_skew PFC_ECO_HOLD_STEP=skew \
			PFC_ECO_HOLD_MODE=func PFC_ECO_HOLD_CORNER=slow; } || exit 1; \
		{ [ $$round != 1 ] || $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=5_5_eco_hold_legs PFC_ECO_HOLD_STEP=legs \
			PFC_ECO_HOLD_MODE=shift PFC_ECO_HOLD_CORNER=slow; } || exit 1; \
		$(foreach session,$(ECO_HOLD_SESSIONS),$(call eco_hold_session,plan,$(session)) || exit 1; ) \
		$(STAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_build$$suffix \
			PFC_ECO_HOLD_STEP=build PFC_ECO_HOLD_ROUND=$$round || exit 1; \
		$(call eco_repair,5_route.odb,5_5_eco_hold,$${suffix}) || exit 1; \
		$(foreach session,$(ECO_HOLD_SESSIONS),$(call eco_hold_session,report,$(session)) || exit 1; ) \
		grep -q -E 'FLW-0974\] after .* hold: worst .*, [1-9][0-9]* failing endpoints' \
			$(STAGE_LOGS)/5_5_eco_hold_report_*$$suffix.log || break; \
		cp $(STAGE_RESULTS)/5_route.odb $(STAGE_RESULTS)/5_5_eco_hold_round$$round.odb; \
	done; \
	cp $(STAGE_RESULTS)/5_route.odb $(STAGE_RESULTS)/5_5_eco_hold_final.odb; \
	touch $(STAGE_RESULTS)/5_5_eco_hold.done; }
endef
eco_hold: eco
	$(KEEP) check $(FLOW_RESULTS) eco_hold eco 5_5_ $(ECO_HOLD_INPUTS)
	$(eco_hold_body)
	$(KEEP) done $(FLOW_RESULTS) eco_hold eco 5_5_ $(ECO_HOLD_INPUTS)

# SETUP AFTER THE HOLD ECO
# The hold ECO's skew step delays clock branches whose registers come early, and that takes setup from the paths
# that those registers launch: in run full-46326dc func setup at SS went from +16.6 ps after the setup ECO to
# -3.7 ps in the hold plan. So the setup ECO's rounds run once more in the flow variant late, which starts from
# the hold ECO's database and extracts it once: SLVT swaps to the same margin, each round judged for hold in every
# mode and corner and taken back where a swap breaks it. A swap moves no wire, so hold stays as extracted, and the
# variant's database goes to the final stage. The sub-make stands on a line of its own, so that make -n only lists
# it.
LATE_RESULTS = $(FLOW_WORK)/results/asap7/pfc/late
LATE_ORFS = $(ORFS) FLOW_VARIANT=late
.PHONY: eco_late eco-late-swaps
eco-late-swaps: STAGE_RESULTS = $(LATE_RESULTS)
eco-late-swaps: STAGE_ECO_RUN = $(LATE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
eco-late-swaps:
	$(eco_setup_body)

eco_late: eco_hold
	$(KEEP) check $(FLOW_RESULTS) eco_late eco_hold 5_6_ $(ECO_INPUTS)
	test -e $(FLOW_RESULTS)/5_6_eco_late.done || { rm -rf $(LATE_RESULTS) && mkdir -p $(LATE_RESULTS) && \
		cp $(FLOW_RESULTS)/5_5_eco_hold_final.odb $(LATE_RESULTS)/5_3_fillcell.odb; }
	test -e $(FLOW_RESULTS)/5_6_eco_late.done || $(MAKE) --no-print-directory eco-late-swaps
	test -e $(FLOW_RESULTS)/5_6_eco_late.done || { cp $(LATE_RESULTS)/5_4_eco_swaps.txt \
		$(FLOW_RESULTS)/5_6_eco_late_swaps.txt && cp $(LATE_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.odb && \
		touch $(FLOW_RESULTS)/5_6_eco_late.done; }
	$(KEEP) done $(FLOW_RESULTS) eco_late eco_hold 5_6_ $(ECO_INPUTS)

final gds: eco_late
	$(call stage,final,eco_late,6_,finish)

flow-clean:
	rm -rf $(FLOW_WORK)

# CHECKS
# They read the placed database as it stands, so that a changed source does not start the flow again. The
# restitch check runs the clock stage's chain reorder on it and compares every functional pin's driver.
.PHONY: check-floorplan test-floorplan check-restitch test-restitch
check-floorplan:
	PFC_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

test-floorplan:
	tests/check_floorplan_fails.sh $(FLOW_RESULTS)/3_place.odb

check-restitch:
	PFC_DB=$(FLOW_RESULTS)/3_place.odb PFC_FLOW=$(CURDIR)/flow openroad -no_splash -exit -threads $(THREADS) \
		scripts/check_restitch.tcl

test-restitch:
	tests/check_restitch_fails.sh $(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
# The block is rebuilt to GDS, then judged by the sign-off command and the project's own scripts. Every part
# runs even when an earlier one fails, and so does every own check. A failed part leaves a mark that fails the target at the end. The
# parts are separate lines, so that make -n lists the sign-off runs instead of starting them.
SIGNOFF_FAILED = $(BUILD)/signoff.failed
.PHONY: signoff
signoff: gds
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/pfc.toml -j $(THREADS) --record || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k metrics || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)
