# RATE AT THE SMALLEST DEPTH
# The bench may not override parameters, so a copy of the top with another default is built here.
# The all-miss run is expected to fall below the link rate at 16 entries (design review DR-3).
DEPTH_WORK := $(BUILD)/depth16
DEPTH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DEPTH_RTL := $(filter-out rtl/pfc.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: rate-depth16
rate-depth16:
	mkdir -p $(DEPTH_WORK)
	sed 's/parameter int TRACK_DEPTH = 24/parameter int TRACK_DEPTH = 16/' rtl/pfc.sv > $(DEPTH_WORK)/pfc.sv
	grep -q 'parameter int TRACK_DEPTH = 16' $(DEPTH_WORK)/pfc.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
		--top-module pfc_tb --Mdir $(DEPTH_WORK)/obj -o bench -Itb sram/*.v \
		-v $(DEPTH_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(DEPTH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		$(DEPTH_RTL) $(DEPTH_WORK)/pfc.sv tb/pfc_tb.sv > $(DEPTH_WORK)/build.log 2>&1 || (tail -20 $(DEPTH_WORK)/build.log; exit 1)
	-$(DEPTH_WORK)/obj/bench +test=allmiss +period_ns=1.176 > $(DEPTH_WORK)/allmiss.log 2>&1
	grep -E '^FIGURE|BENCH' $(DEPTH_WORK)/allmiss.log
