# MURPHI MODELS
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := pf_messages pf_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits 1 on an error and timeout exits 124, so the log is kept only
# after a clean run that reports no error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { grep -v 'states explored\|constraints proved' $@.part | tail -60; exit 1; }
	grep -q 'No error found' $@.part
	grep -A2 'State Space Explored' $@.part
	mv $@.part $@
