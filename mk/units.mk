# UNIT TESTS
UNITS_WORK := $(BUILD)/units
UNITS_THREADS ?= 4
TUNER_CASES := $(sort $(wildcard tests/cases/tuner_*.txt))
TUNER_FILES := rtl/pfc_pkg.sv rtl/pfc_sram_sp.sv rtl/pfc_clear_walk.sv sram/fakeram7_128x64.v rtl/pfc_tuner.sv tests/units/pfc_tuner_tb.sv

.PHONY: units units-tuner tuner-vectors

units: units-tuner

# The Q-table is the project's own 128x64 model, so the unit runs without the kit.
units-tuner:
	mkdir -p $(UNITS_WORK)
	verilator --binary --timing -Wno-fatal -j $(UNITS_THREADS) --top-module pfc_tuner_tb \
		--Mdir $(UNITS_WORK)/tuner -o pfc_tuner_tb $(TUNER_FILES) > $(UNITS_WORK)/tuner.build.log 2>&1 \
		|| (tail -20 $(UNITS_WORK)/tuner.build.log; exit 1)
	@args=""; i=0; for c in $(TUNER_CASES); do args="$$args +case$$i=$$c"; i=$$((i + 1)); done; \
		$(UNITS_WORK)/tuner/pfc_tuner_tb +verilator+quiet $$args > $(UNITS_WORK)/tuner.log 2>&1; \
		grep -v '^- ' $(UNITS_WORK)/tuner.log
	@grep -qx '[0-9]* passed, 0 failed' $(UNITS_WORK)/tuner.log

tuner-vectors:
	python3 model/make_tuner_vectors.py --out tests/cases
	python3 model/tuner.py --check $(TUNER_CASES)

# PREFETCH MODEL
# The testbench compares its prefetch figures with tests/cases/prefetch_model.txt, so the file must stay what
# the model gives on both traces.
PREFETCH_TRACE := tests/cases/prefetch_trace.hex
PREFETCH_OFFSET_TRACE := tests/cases/prefetch_offset_trace.hex
PREFETCH_FIGURES := tests/cases/prefetch_model.txt
PREFETCH_MODEL := python3 model/prefetch.py $(PREFETCH_TRACE) --offset-trace $(PREFETCH_OFFSET_TRACE)

.PHONY: units-prefetch prefetch-model

units: units-prefetch

units-prefetch:
	$(PREFETCH_MODEL) --check $(PREFETCH_FIGURES)

prefetch-model:
	$(PREFETCH_MODEL) --out $(PREFETCH_FIGURES)
