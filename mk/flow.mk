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

# STAGES
.PHONY: synth floorplan place cts route final gds flow-clean flow-sdc
synth:
	$(ORFS) synth

# A constraint change restarts the flow at floorplan, not at synthesis.
flow-sdc: synth
	cmp -s constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc || cp constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc

floorplan: flow-sdc
	$(ORFS) floorplan

# A constraint that matches nothing is only a warning in OpenSTA, so the logs are searched for it.
place: flow-sdc
	$(ORFS) place
	! grep -H -E 'STA-(0363|0364|0365|0366|0367|0471)' $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final gds:
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)

# CHECKS
# Both read the placed database as it stands, so that a changed source does not start the flow again.
.PHONY: check-floorplan test-floorplan
check-floorplan:
	PFC_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

test-floorplan:
	tests/check_floorplan_fails.sh $(FLOW_RESULTS)/3_place.odb
