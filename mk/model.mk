# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-msg model-pipe model-pipe-early model-lines

model: model-msg model-pipe model-pipe-early model-lines

# Both models take their shared types and procedures from pfc_types.m and pfc_common.m through the C
# preprocessor.
$(MODEL_DIR)/%.m: model/murphi/%.m model/murphi/pfc_types.m model/murphi/pfc_common.m
	mkdir -p $(MODEL_DIR)
	cpp -P -traditional-cpp -x c -I model/murphi $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout gives 124 when a model runs too long.
model-msg model-pipe: model-%: $(MODEL_DIR)/pfc_%
	timeout $(MODEL_TIMEOUT) $< > $<.log || { tail -n 60 $<.log; exit 1; }
	tail -n 4 $<.log

# RD credit taken one cycle early, from the controller's return instead of the pin register. The demand entry
# invariant must fail on it.
$(MODEL_DIR)/pfc_pipe_early.m: model/murphi/pfc_pipe.m model/murphi/pfc_types.m model/murphi/pfc_common.m
	mkdir -p $(MODEL_DIR)
	cpp -P -traditional-cpp -x c -DCREDIT_EARLY -I model/murphi $< > $@

model-pipe-early: $(MODEL_DIR)/pfc_pipe_early
	if timeout $(MODEL_TIMEOUT) $< > $<.log; then echo "$@: passed, but must fail"; exit 1; fi
	grep -q 'invariant "demand entry free for every request in TRK" failed' $<.log || { tail -n 60 $<.log; exit 1; }
	@echo "$@: fails as it must"

model-lines:
	python3 model/lines.py tests/cases/murphi_*.txt
