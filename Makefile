THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
MXE_SDC ?= constraints/func.sdc

MXE_QUICK_PLACE ?= 0
export THREADS FLOW_HOME MXE_SDC MXE_QUICK_PLACE
export TMPDIR = /tmp

FLOW = build/flow
LOGS = $(FLOW)/logs
RTL_FILES := $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv))
export RTL_FILES

.PHONY: all synth floorplan pdn place ci model formal monitor signoff clean force picture

all: place

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ md5sum $(filter-out force,$^) flow/config.tcl Makefile; echo "THREADS=$(THREADS) MXE_SDC=$(MXE_SDC) MXE_QUICK_PLACE=$(MXE_QUICK_PLACE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/1_synth.stamp: flow/1_synth.tcl $(RTL_FILES) force
	$(stamp)
$(FLOW)/2_floorplan.stamp: flow/2_floorplan.tcl $(FLOW)/1_synth.v $(MXE_SDC) force
	$(stamp)
$(FLOW)/3_pdn.stamp: flow/3_pdn.tcl $(FLOW)/2_floorplan.odb $(MXE_SDC) force
	$(stamp)
$(FLOW)/4_place.stamp: flow/4_place.tcl $(FLOW)/3_pdn.odb $(MXE_SDC) force
	$(stamp)

# STAGES
$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp
	$(YOSYS) -c flow/1_synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@tail -8 $(FLOW)/reports/1_synth.cells.txt

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/2_floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -E "^(Outline|Scan flops)" $(LOGS)/2_floorplan.log

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/3_pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(FLOW)/4_place.odb: $(FLOW)/4_place.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/4_place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@cat $(FLOW)/reports/4_place.summary.txt

# CHECKS
ci:
	$(SIGNOFF) run signoff/tawny_mxe.toml --only lock,design,bench,coverage,mutants
	$(MAKE) formal -j$(THREADS)
	$(MAKE) place MXE_QUICK_PLACE=1
	$(SIGNOFF) run signoff/tawny_mxe.toml --early $(FLOW)/4_place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# MUTANT PROOFS
# Each survivor that no port shows is proved unobservable on a changed copy
# of its module. Each check_ entry changes a port and must fail.
FORMAL_PROOFS = engine_start_coarse engine_gate_test_enable engine_after_copy \
                pending_enable_on intake_wide_offset dispatch_wake_waiting
FORMAL_CHECKS = check_lost_start_enable check_anchor_load_after_clear
FORMAL_RESULTS = $(addprefix build/formal/,$(addsuffix .result,$(FORMAL_PROOFS) $(FORMAL_CHECKS)))

build/formal/%.result: force
	@mkdir -p $(@D)
	@MUTANT=$* $(YOSYS) -q -c tests/formal/mutant_equiv.tcl 2>/dev/null | grep -E '^(PASS|FAIL)' > $@ || true
	@test -s $@ || echo "FAIL $*: the proof script gave no result" > $@
	@cat $@

formal: $(FORMAL_RESULTS)
	@passed=0; failed=0; \
	for m in $(FORMAL_PROOFS); do \
	  if grep -q '^PASS' build/formal/$$m.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for m in $(FORMAL_CHECKS); do \
	  if grep -q 'differ on a path from zeros' build/formal/$$m.result; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$m: a change of a port was not found"; fi; \
	done; \
	echo "formal: $$passed passed, $$failed failed"; test $$failed -eq 0

# ANCHOR RULE MONITOR
# Every bench run again, with a monitor of the comparator's position at each
# lookup bound into the design. Sign-off's bench may not reach inside the
# design, so this check runs here and not in the mutant check.
monitor:
	scripts/anchor_rule.sh

model:
	$(MAKE) -C model murphi

clean:
	rm -rf $(FLOW)

-include flow/back.mk

# LAYOUT PICTURE
picture:
	$(OPENROAD) -python -no_splash -exit scripts/layout_png.py $(or $(DB),$(FLOW)/4_place.odb) runs/layout.png
