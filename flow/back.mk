HANDOFF = $(FLOW)/eco
CHECKS = $(FLOW)/checks

.PHONY: cts groute route final eco checks check-clock check-shift-exceptions check-cells check-routing scan-shift xcheck

cts: $(FLOW)/5_cts.odb
groute: $(FLOW)/6_groute.odb
route: $(FLOW)/7_route.odb
final: $(FLOW)/final/tawny_mxe.gds
eco: $(HANDOFF)/tawny_mxe.gds

# CONTENT STAMPS
$(FLOW)/5_cts.stamp: flow/5_cts.tcl flow/skew_schedule.tcl $(FLOW)/4_place.odb $(MXE_SDC) constraints/shift.sdc force
	$(stamp)
$(FLOW)/6_groute.stamp: flow/6_groute.tcl $(FLOW)/5_cts.odb $(MXE_SDC) force
	$(stamp)
$(FLOW)/7_route.stamp: flow/7_route.tcl $(FLOW)/6_groute.odb $(MXE_SDC) force
	$(stamp)
$(FLOW)/8_finish.stamp: flow/8_finish.tcl $(FLOW)/7_route.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)
$(FLOW)/9_eco.stamp: flow/9_eco.tcl $(FLOW)/final/tawny_mxe.gds $(MXE_SDC) force
	$(stamp)
$(FLOW)/9_finish.stamp: flow/8_finish.tcl $(FLOW)/9_eco.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)

# STAGES
$(FLOW)/5_cts.odb: $(FLOW)/5_cts.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/5_cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@grep -E "^(Roots|Clock cell|Skew group unit)" $(LOGS)/5_cts.log
	@cat $(FLOW)/reports/5_cts.schedule.txt

$(FLOW)/6_groute.odb: $(FLOW)/6_groute.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/6_groute.tcl > $(LOGS)/6_groute.log 2>&1 || { tail -20 $(LOGS)/6_groute.log; exit 1; }
	@grep -A12 "GRT-0096" $(LOGS)/6_groute.log | tail -3

$(FLOW)/7_route.odb: $(FLOW)/7_route.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/7_route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; exit 1; }
	@grep -E "^Router violations" $(LOGS)/7_route.log

$(FLOW)/final/tawny_mxe.gds: $(FLOW)/8_finish.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/8_finish.log 2>&1 || { tail -20 $(LOGS)/8_finish.log; exit 1; }

$(FLOW)/9_eco.odb: $(FLOW)/9_eco.stamp
	$(OPENROAD) -no_init -no_splash -exit flow/9_eco.tcl > $(LOGS)/9_eco.log 2>&1 || { tail -20 $(LOGS)/9_eco.log; exit 1; }
	@grep -E "^ECO:" $(LOGS)/9_eco.log

$(HANDOFF)/tawny_mxe.gds: $(FLOW)/9_finish.stamp
	FINISH_INPUT=$(FLOW)/9_eco.odb FINISH_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish.log 2>&1 || { tail -20 $(LOGS)/9_finish.log; exit 1; }

# OWN CHECKS
# Each check runs to its end and prints its verdict; the target fails when any of them failed.
checks: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@failed=""; \
	for target in check-clock check-shift-exceptions check-cells check-routing scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

check-clock: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CORNER=$$corner ODB=$(HANDOFF)/tawny_mxe.odb SPEF=$(HANDOFF)/tawny_mxe_$$lower.spef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_clock.tcl > $(CHECKS)/clock_$$lower.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|INFO)" $(CHECKS)/clock_$$lower.log || echo "FAIL check_clock $$lower: no verdict"; \
	done; \
	exit $$status

check-shift-exceptions: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@ODB=$(HANDOFF)/tawny_mxe.odb CHAINS=$(FLOW)/scan_chains.txt SYNC=$(FLOW)/1_synth.sync.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_shift_exceptions.tcl > $(CHECKS)/shift_exceptions.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS)/shift_exceptions.log || echo "FAIL check_shift_exceptions: no verdict"; exit $$status

check-cells: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@ODB=$(HANDOFF)/tawny_mxe.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_cells.tcl > $(CHECKS)/cells.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS)/cells.log || echo "FAIL check_cells: no verdict"; exit $$status

check-routing: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@ODB=$(HANDOFF)/tawny_mxe.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_routing.tcl > $(CHECKS)/routing.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS)/routing.log || echo "FAIL check_routing: no verdict"; exit $$status

scan-shift: $(HANDOFF)/tawny_mxe.gds
	@NETLIST=$(HANDOFF)/tawny_mxe.v CHAINS=$(FLOW)/scan_chains.txt FLOW_DIR=$(FLOW) bash scripts/scan_shift.sh

xcheck:
	@FLOW_DIR=$(FLOW) bash scripts/xcheck.sh

# SIGN-OFF
# The sign-off command and the own checks both run, and the target fails if either failed.
signoff: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.failed
	$(SIGNOFF) run signoff/tawny_mxe.toml || touch $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory checks
	@test ! -e $(CHECKS)/signoff.failed
