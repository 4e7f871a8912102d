# OWN FIGURES
METRICS_DIR := $(BUILD)/metrics
METRICS_RESULTS ?= $(FLOW_RESULTS)
OPENROAD_RUN = openroad -no_splash -exit

NETLIST ?= $(METRICS_RESULTS)/1_2_yosys.v
FLOORPLAN_NETLIST ?= $(NETLIST)
FINAL_NETLIST ?= $(METRICS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(METRICS_RESULTS)/scan_chains.txt
FLOORPLAN_ODB ?= $(METRICS_RESULTS)/2_floorplan.odb
FINAL_ODB ?= $(METRICS_RESULTS)/6_final.odb
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(wildcard $(METRICS_RESULTS)/6_final.spef)
CLOCK_MODES ?= func shift
CLOCK_CORNERS := SS TT FF
SDC_func ?= constraints/func.sdc
SDC_shift ?= constraints/shift.sdc
XPROP_SOURCES ?=
xprop_sources = $(if $(XPROP_SOURCES),--sources $(XPROP_SOURCES))

.PHONY: metrics metrics-xprop metrics-xprop-rtl metrics-scan metrics-clock metrics-cells
metrics: metrics-xprop metrics-xprop-rtl metrics-scan metrics-clock metrics-cells

metrics-xprop:
	scripts/xprop_run.sh $(xprop_sources) $(NETLIST) $(METRICS_DIR)/xprop

metrics-xprop-rtl:
	scripts/xprop_run.sh $(xprop_sources) --rtl $(METRICS_DIR)/xprop_rtl

metrics-scan:
	scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(METRICS_DIR)/scan

# One openroad session for each mode and corner, as signoff times them.
metrics-clock:
	@status=0; $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
		ODB=$(CLOCK_ODB) SDC="$(SDC_$(mode))" MODE=$(mode) CORNER=$(corner) SPEF=$(CLOCK_SPEF) \
		$(OPENROAD_RUN) scripts/clock_report.tcl || status=1;)) exit $$status

metrics-cells:
	@status=0; \
	ODB=$(FLOORPLAN_ODB) STAGE=floorplan SYNTH_NETLIST=$(FLOORPLAN_NETLIST) $(OPENROAD_RUN) scripts/cell_mix.tcl || status=1; \
	ODB=$(FINAL_ODB) STAGE=final $(OPENROAD_RUN) scripts/cell_mix.tcl || status=1; \
	exit $$status

# SELF-TEST ON THE STOCK GCD BLOCK
# Each script must pass on real data and fail on a bad input or a tightened limit. The bad inputs are
# made at run time from the flow's asap7 gcd design, which is built under build/metrics/gcd.
GCD_WORK := $(CURDIR)/$(METRICS_DIR)/gcd
GCD_RESULTS := $(GCD_WORK)/results/asap7/gcd/base
SELFTEST_DIR := $(METRICS_DIR)/selftest

$(GCD_RESULTS)/6_final.odb:
	mkdir -p $(GCD_WORK)
	env -u MAKEFLAGS -u MFLAGS make --no-print-directory -f $(FLOW_HOME)/Makefile -C $(GCD_WORK) FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(GCD_WORK) NUM_CORES=4 \
		> $(GCD_WORK)/flow.log 2>&1 || (tail -20 $(GCD_WORK)/flow.log; exit 1)

# $(call must_fail,NAME,FIGURE,COMMAND) runs COMMAND, which must exit non-zero with FIGURE marked FAIL.
define must_fail
	@if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
		echo "$(1): passed, but must fail"; exit 1; fi
	@grep -q '^METRIC $(2) .* FAIL$$' $(SELFTEST_DIR)/$(1).log || \
		{ echo "$(1): failed without a FAIL on $(2)"; cat $(SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "$(1): fails as it must"; grep '^METRIC .* FAIL$$' $(SELFTEST_DIR)/$(1).log
endef

.PHONY: metrics-selftest metrics-selftest-clock metrics-selftest-cells metrics-selftest-xprop metrics-selftest-scan
metrics-selftest: metrics-selftest-clock metrics-selftest-cells metrics-selftest-xprop metrics-selftest-scan

GCD_CLOCK = ODB=$(GCD_RESULTS)/4_cts.odb SDC=$(GCD_RESULTS)/4_cts.sdc CLOCKS=core_clock CORNER=SS

metrics-selftest-clock: $(GCD_RESULTS)/6_final.odb
	mkdir -p $(SELFTEST_DIR)
	$(GCD_CLOCK) $(OPENROAD_RUN) scripts/clock_report.tcl
	ODB=$(GCD_RESULTS)/6_final.odb SDC=$(GCD_RESULTS)/6_final.sdc SPEF=$(GCD_RESULTS)/6_final.spef \
		CLOCKS=core_clock CORNER=FF $(OPENROAD_RUN) scripts/clock_report.tcl
	$(call must_fail,clock_tight_skew,skew_registers_core_clock_ss,$(GCD_CLOCK) SKEW_LIMIT_PS=1 $(OPENROAD_RUN) scripts/clock_report.tcl)
	$(call must_fail,clock_tight_insertion,insertion_core_clock_ss,$(GCD_CLOCK) INSERTION_LIMIT_PS=20 $(OPENROAD_RUN) scripts/clock_report.tcl)
	sed 's/core_clock/other_clock/g' $(GCD_RESULTS)/4_cts.sdc > $(SELFTEST_DIR)/renamed_clock.sdc
	$(call must_fail,clock_no_clock,clock_report,$(GCD_CLOCK) SDC=$(SELFTEST_DIR)/renamed_clock.sdc $(OPENROAD_RUN) scripts/clock_report.tcl)

metrics-selftest-cells: $(GCD_RESULTS)/6_final.odb
	mkdir -p $(SELFTEST_DIR)
	OUT=$(SELFTEST_DIR) ODB=$(GCD_RESULTS)/4_cts.odb SDC=$(GCD_RESULTS)/4_cts.sdc \
		$(OPENROAD_RUN) scripts/metrics_bad_inputs.tcl > $(SELFTEST_DIR)/bad_inputs.log 2>&1 \
		|| (tail -20 $(SELFTEST_DIR)/bad_inputs.log; exit 1)
	ODB=$(SELFTEST_DIR)/hold.odb $(OPENROAD_RUN) scripts/cell_mix.tcl
	$(call must_fail,cells_no_hold_repair,hold_buffer_share_pct,ODB=$(GCD_RESULTS)/6_final.odb $(OPENROAD_RUN) scripts/cell_mix.tcl)
	$(call must_fail,cells_renamed_hold,hold_buffer_share_pct,ODB=$(SELFTEST_DIR)/hold_renamed.odb $(OPENROAD_RUN) scripts/cell_mix.tcl)
	$(call must_fail,cells_tight_hold,hold_buffer_share_pct,ODB=$(SELFTEST_DIR)/hold.odb HOLD_LIMIT_PCT=1 $(OPENROAD_RUN) scripts/cell_mix.tcl)
	$(call must_fail,cells_slvt,slvt_cell_share_pct,ODB=$(SELFTEST_DIR)/slvt.odb $(OPENROAD_RUN) scripts/cell_mix.tcl)
	$(call must_fail,cells_start_utilization,start_utilization_pct,ODB=$(GCD_RESULTS)/2_floorplan.odb STAGE=floorplan \
		SYNTH_NETLIST=$(GCD_RESULTS)/1_2_yosys.v $(OPENROAD_RUN) scripts/cell_mix.tcl)

# A netlist whose core reset never arrives must leave control outputs unknown.
metrics-selftest-xprop:
	mkdir -p $(SELFTEST_DIR)
	sed "s/(core_rst_n)/(1'bx)/" $(NETLIST) > $(SELFTEST_DIR)/no_core_reset.v
	! cmp -s $(NETLIST) $(SELFTEST_DIR)/no_core_reset.v
	$(call must_fail,xprop_no_core_reset,xprop_unknown_samples,scripts/xprop_run.sh $(SELFTEST_DIR)/no_core_reset.v $(SELFTEST_DIR)/xprop)

# The first scan input in the netlist is tied low, and then one chain is described with the wrong sense.
metrics-selftest-scan:
	mkdir -p $(SELFTEST_DIR)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(FINAL_NETLIST) > $(SELFTEST_DIR)/broken_chain.v
	! cmp -s $(FINAL_NETLIST) $(SELFTEST_DIR)/broken_chain.v
	$(call must_fail,scan_broken_chain,scan_chain[0-9]*_bad_bits,scripts/scan_shift.sh $(SELFTEST_DIR)/broken_chain.v $(SCAN_CHAINS) $(SELFTEST_DIR)/scan)
	awk '!/^#/ && NF && !done { $$5 = 1 - $$5; done = 1 } { print }' $(SCAN_CHAINS) > $(SELFTEST_DIR)/wrong_sense.txt
	$(call must_fail,scan_wrong_sense,scan_chain[0-9]*_bad_bits,scripts/scan_shift.sh $(FINAL_NETLIST) $(SELFTEST_DIR)/wrong_sense.txt $(SELFTEST_DIR)/scan)

# LAYOUT PICTURES
# Cells by unit and the clock trees of a final database, titled with the run that built it.
PICTURE_ODB ?= $(FINAL_ODB)
PICTURE_DIR ?= $(METRICS_DIR)/pictures
PICTURE_PNG = klayout -zz -rd data=$(PICTURE_DIR)/units.txt -rd run=$(RUN) -r scripts/unit_png.py

.PHONY: pictures
pictures:
	$(if $(RUN),,$(error make pictures needs RUN, the name of the run that built $(PICTURE_ODB)))
	mkdir -p $(PICTURE_DIR)
	PFC_DB=$(PICTURE_ODB) PFC_PICTURE_DATA=$(PICTURE_DIR)/units.txt $(OPENROAD_RUN) scripts/unit_dump.tcl \
		> $(PICTURE_DIR)/dump.log 2>&1 || (tail -20 $(PICTURE_DIR)/dump.log; exit 1)
	$(PICTURE_PNG) -rd picture=units -rd output=runs/pfc_units.png
	$(PICTURE_PNG) -rd picture=clocks -rd output=runs/pfc_clocks.png
