# FUNCTIONAL ECO OF RELEASE 1.5
# Release 1.4's sources stay as they are, so that the base flow still rebuilds its database. The ECO's patches
# are applied to a copy, which is synthesized in a flow folder of its own. This file is read before mk/flow.mk,
# so its target and prerequisite lines name no variable of that file.
ECO_WORK := build/eco1
ECO_SRC := $(ECO_WORK)/src
ECO_DESIGN := $(ECO_WORK)/design.json
ECO_DB := build/pfc/results/asap7/pfc/eco1
ECO_CONFIG := flow/eco1.mk
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) eco/bench.patch
ECO_COPIED := rtl tb model tests/cases tests/units sram design.json

# PATCHED SOURCES
# The copy is made again when the content of the patches or of the copied sources changes, whatever the files'
# dates, or when the copy itself was edited, and kept otherwise. A patch must apply exactly, so a reject, a fuzzy
# hunk or a patch that is already applied fails.
eco_files = $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_SRC_STAMP = $(ECO_WORK)/.stamp_src
eco_copy_sum = cd $(ECO_SRC) && find . -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum \
	| sha256sum | cut -d' ' -f1

.PHONY: eco-src
eco-src:
	@for patch in $(ECO_PATCHES); do [ -s $$patch ] || { echo "eco-src: $$patch is missing"; exit 1; }; done
	@mkdir -p $(ECO_WORK)
	@wanted=$$({ echo $(ECO_CONFIG); sha256sum $(ECO_PATCHES) $(eco_files) mk/eco.mk scripts/eco_design.py; } \
		| sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_DESIGN) ] && [ "$$(cat $(ECO_SRC_STAMP) 2>/dev/null)" = "$$wanted $$($(eco_copy_sum))" ]; then \
		echo "eco-src: patches and sources unchanged, $(ECO_SRC) kept"; exit 0; fi; \
	rm -rf $(ECO_SRC) $(ECO_DESIGN) $(ECO_SRC_STAMP); \
	mkdir -p $(ECO_SRC) && cp --parents $(eco_files) $(ECO_SRC)/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) \
			-i $(CURDIR)/$$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done; \
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_DESIGN) --flow-config $(ECO_CONFIG) || exit 1; \
	echo "$$wanted $$($(eco_copy_sum))" > $(ECO_SRC_STAMP)

# SYNTHESIS
# The frozen script and settings of release 1.4, with the patched sources (flow/eco1.mk), kept by content as
# the base stages are. The flow's configuration and work folder given after those of $(ORFS) take their place.
ECO_FLOW_WORK = $(CURDIR)/$(ECO_WORK)/pfc
ECO_RESULTS = $(ECO_FLOW_WORK)/results/asap7/pfc/base
ECO_REPORTS = $(ECO_FLOW_WORK)/reports/asap7/pfc/base
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) WORK_HOME=$(ECO_FLOW_WORK) \
	PFC_ECO_DESIGN=$(CURDIR)/$(ECO_DESIGN)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) flow/config.mk flow/synth.tcl $(ECO_CONFIG)

.PHONY: eco-synth eco-synth-diff
eco-synth: eco-src
	@files=$$($(ECO_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: *//p'); \
	outside=$$(printf '%s\n' $$files | grep -v '^$(CURDIR)/$(ECO_SRC)/'); \
	[ -n "$$files" ] && [ -z "$$outside" ] || { echo "eco-synth: the flow does not read the patched copy: $$outside"; exit 1; }
	$(KEEP) check $(ECO_RESULTS) synth none 1_ $(ECO_SYNTH_INPUTS)
	$(ECO_ORFS) synth
	$(KEEP) done $(ECO_RESULTS) synth none 1_ $(ECO_SYNTH_INPUTS)

# Cell types whose number changed, and the totals, against the base synthesis.
ECO_BASE_STAT ?= build/pfc/reports/asap7/pfc/base/synth_stat.txt
eco-synth-diff: eco-synth
	python3 scripts/synth_diff.py $(ECO_BASE_STAT) $(ECO_REPORTS)/synth_stat.txt

# DATABASE
# The stages that write the ECO's final database into $(ECO_DB), the flow variant eco1 (6_final.odb, .v, .spef
# and .gds, and scan_chains.txt), are added to eco1 in mk/layout_eco1.mk.
.PHONY: eco1
eco1: eco-synth

# OWN CHECKS ON THE ECO DATABASE
# Those of make metrics, on the ECO's final database, with its synthesized netlist and its patched sources for
# the four-state runs. The ECO leaves release 1.4's floorplan as it is, so the starting utilization is read there.
.PHONY: metrics-eco1
metrics-eco1:
	$(MAKE) --no-print-directory -k metrics METRICS_DIR=$(BUILD)/metrics_eco1 METRICS_RESULTS=$(ECO_DB) \
		NETLIST=$(ECO_RESULTS)/1_2_yosys.v XPROP_SOURCES=$(ECO_SRC) \
		FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOORPLAN_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
