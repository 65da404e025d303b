BUILD := ../build/model
RUMUR := rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT := 300

MODELS := slot_messages dispatch_pipeline
VARIANTS := lanes_cleared_at_loss

# PER MODEL OPTIONS
slot_messages_FLAGS := --deadlock-detection stuck
dispatch_pipeline_FLAGS := --deadlock-detection stuttering --set-capacity 1073741824
lanes_cleared_at_loss_FLAGS := $(slot_messages_FLAGS)
lanes_cleared_at_loss_FAILS := invariant "a landed slot keeps its lane until its lookup" failed

.PHONY: murphi selftest cases clean
.DELETE_ON_ERROR:

murphi: $(MODELS:%=$(BUILD)/%.log) $(VARIANTS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

# VARIANTS
# A copy of a model with one rule changed must fail on the named property.
# Release 1.1 freed every lane at the lost-slot pulse.
$(BUILD)/lanes_cleared_at_loss.m: slot_messages.m | $(BUILD)
	sed 's/^  LANES_CLEARED_AT_LOSS : false;/  LANES_CLEARED_AT_LOSS : true;/' $< > $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on an error, a run past the limit fails too
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep 'No error found' $@
	grep -A 2 '^State Space Explored' $@

# a variant passes only when its verifier stops on the expected property
$(VARIANTS:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@ 2>&1; test $$? -eq 1 || { tail -n 40 $@; exit 1; }
	grep -F '$($*_FAILS)' $@ || { tail -n 40 $@; exit 1; }
	grep -E '^(Startstate|Rule) ' $@
	grep -A 2 '^State Space Explored' $@
	@echo '$*: $($*_FAILS), as expected'

selftest:
	python3 mxe_model.py --selftest

cases:
	python3 gen_cases.py

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.log)
	rm -f $(VARIANTS:%=$(BUILD)/%.m) $(VARIANTS:%=$(BUILD)/%.c) $(VARIANTS:%=$(BUILD)/%) $(VARIANTS:%=$(BUILD)/%.log)
