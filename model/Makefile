BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT := 300

MODELS := slot_messages dispatch_pipeline

# PER MODEL OPTIONS
slot_messages_FLAGS := --deadlock-detection stuck
dispatch_pipeline_FLAGS := --deadlock-detection stuttering --set-capacity 1073741824

.PHONY: murphi selftest cases clean
.DELETE_ON_ERROR:

murphi: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error, a run past the limit fails too
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep 'No error found' $@
	grep -A 2 '^State Space Explored' $@

selftest:
	python3 mxe_model.py --selftest

cases:
	python3 gen_cases.py

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.log)
