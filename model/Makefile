# Murphi models of the link restart protocol and the reorder and merge
# pipeline, and the Python reference model's tests.

RUMUR ?= rumur
CC ?= gcc
PYTHON ?= python3
THREADS ?= 3
TIME_LIMIT ?= 300
BUILD ?= ../build/models/run

# -march=native is left out on purpose: gcc 12 miscompiles the verifier with it.
CFLAGS = -std=c11 -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --value-type int16_t --deadlock-detection off

MODELS = link_restart reorder_merge

.PHONY: model test clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.result) test

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and
# reports no error.
$(BUILD)/%.result: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: failed or timed out"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; echo "$*: no verdict"; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1 | tee $@

test:
	$(PYTHON) -m unittest -v test_model

clean:
	rm -rf $(BUILD)
