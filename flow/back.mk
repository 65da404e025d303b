HANDOFF = $(FLOW)/eco
CHECKS = $(FLOW)/checks

.PHONY: cts groute route final eco views views-check skew-doc checks check-clock check-shift-exceptions check-cells check-routing scan-shift xcheck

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
$(FLOW)/9_finish1.stamp: flow/8_finish.tcl $(FLOW)/9_eco.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)
$(FLOW)/9_eco2.stamp: flow/9_eco.tcl $(FLOW)/eco1/tawny_mxe.gds $(MXE_SDC) force
	$(stamp)
$(FLOW)/9_finish2.stamp: flow/8_finish.tcl $(FLOW)/9_eco2.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)
$(FLOW)/9_eco3.stamp: flow/9_eco3.tcl $(FLOW)/eco2/tawny_mxe.gds $(MXE_SDC) force
	$(stamp)
$(FLOW)/9_finish3.stamp: flow/8_finish.tcl $(FLOW)/9_eco3.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)
$(FLOW)/9_eco4.stamp: flow/9_eco4.tcl $(FLOW)/eco3/tawny_mxe.gds $(MXE_SDC) force
	$(stamp)
$(FLOW)/9_finish4.stamp: flow/8_finish.tcl $(FLOW)/9_eco4.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)
$(FLOW)/9_eco5.stamp: flow/9_eco5.tcl flow/skew_schedule.tcl $(FLOW)/eco4/tawny_mxe.gds $(MXE_SDC) force
	$(stamp)
$(FLOW)/9_finish.stamp: flow/8_finish.tcl $(FLOW)/9_eco5.odb constraints/func.sdc constraints/shift.sdc force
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

# Route attempts after the edits: a stop on a pin without access point (DRT-1231) strips that cell's nets and
# tries again, and the last attempt routes every signal net again from its guides. $(1) is the round's stage name,
# $(2) its input database, $(3) the script of its edits if not flow/9_eco.tcl.
ECO_ATTEMPTS = 1 2 3 4 5 6
define eco_round
	ECO_STAGE=$(1) ECO_INPUT=$(2) $(OPENROAD) -no_init -no_splash -exit $(if $(3),$(3),flow/9_eco.tcl) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^ECO:" $(LOGS)/$(1).log
	@rm -f $(LOGS)/$(1)_route*.log
	@for attempt in $(ECO_ATTEMPTS); do \
	  if [ $$attempt = $(lastword $(ECO_ATTEMPTS)) ]; then echo all > $(FLOW)/$(1)_strip.txt; fi; \
	  log=$(LOGS)/$(1)_route$$attempt.log; \
	  ECO_STAGE=$(1) ECO_ROUTE=$$attempt $(OPENROAD) -no_init -no_splash -exit flow/9_eco.tcl > $$log 2>&1 && { grep -E "^ECO:" $$log; break; }; \
	  grep -E "^ECO:" $$log; \
	  if [ $$attempt = $(lastword $(ECO_ATTEMPTS)) ] || ! grep -q "DRT-1231" $$log; then tail -20 $$log; exit 1; fi; \
	done
endef

$(FLOW)/9_eco.odb: $(FLOW)/9_eco.stamp
	$(call eco_round,9_eco,$(FLOW)/final/tawny_mxe.odb)

$(FLOW)/eco1/tawny_mxe.gds: $(FLOW)/9_finish1.stamp
	FINISH_INPUT=$(FLOW)/9_eco.odb FINISH_DIR=$(FLOW)/eco1 $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish1.log 2>&1 || { tail -20 $(LOGS)/9_finish1.log; exit 1; }

$(FLOW)/9_eco2.odb: $(FLOW)/9_eco2.stamp
	$(call eco_round,9_eco2,$(FLOW)/eco1/tawny_mxe.odb)

$(FLOW)/eco2/tawny_mxe.gds: $(FLOW)/9_finish2.stamp
	FINISH_INPUT=$(FLOW)/9_eco2.odb FINISH_DIR=$(FLOW)/eco2 $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish2.log 2>&1 || { tail -20 $(LOGS)/9_finish2.log; exit 1; }

# The third round moves clock cells of the skew groups only (flow/9_eco3.tcl).
$(FLOW)/9_eco3.odb: $(FLOW)/9_eco3.stamp
	$(call eco_round,9_eco3,$(FLOW)/eco2/tawny_mxe.odb,flow/9_eco3.tcl)

$(FLOW)/eco3/tawny_mxe.gds: $(FLOW)/9_finish3.stamp
	FINISH_INPUT=$(FLOW)/9_eco3.odb FINISH_DIR=$(FLOW)/eco3 $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish3.log 2>&1 || { tail -20 $(LOGS)/9_finish3.log; exit 1; }

# The fourth round repairs hold only, on every path (flow/9_eco4.tcl).
$(FLOW)/9_eco4.odb: $(FLOW)/9_eco4.stamp
	$(call eco_round,9_eco4,$(FLOW)/eco3/tawny_mxe.odb,flow/9_eco4.tcl)

$(FLOW)/eco4/tawny_mxe.gds: $(FLOW)/9_finish4.stamp
	FINISH_INPUT=$(FLOW)/9_eco4.odb FINISH_DIR=$(FLOW)/eco4 $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish4.log 2>&1 || { tail -20 $(LOGS)/9_finish4.log; exit 1; }

# The fifth round moves the root of a macro unit that sits far from its pin next to that pin (flow/9_eco5.tcl).
$(FLOW)/9_eco5.odb: $(FLOW)/9_eco5.stamp
	$(call eco_round,9_eco5,$(FLOW)/eco4/tawny_mxe.odb,flow/9_eco5.tcl)

$(HANDOFF)/tawny_mxe.gds: $(FLOW)/9_finish.stamp
	FINISH_INPUT=$(FLOW)/9_eco5.odb FINISH_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(LOGS)/9_finish.log 2>&1 || { tail -20 $(LOGS)/9_finish.log; exit 1; }

# HAND-OFF VIEWS
# The finish stage leaves the database, its parasitics and the GDS in the hand-off folder, and the views join them.
VIEW_MODES = func shift
VIEW_CORNERS = ss tt ff
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tawny_mxe_$(mode)_$(corner).lib))
VIEW_FILES = $(HANDOFF)/tawny_mxe.lef $(HANDOFF)/tawny_mxe.pins.tcl $(HANDOFF)/tawny_mxe.v $(HANDOFF)/tawny_mxe_physical.v \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/tawny_mxe_$(mode).sdc) $(VIEW_MODELS)
VIEW_RUN = $(OPENROAD) -no_init -no_splash -exit flow/10_views.tcl

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) $(HANDOFF)/tawny_mxe.gds $(HANDOFF)/tawny_mxe_*.spef

$(HANDOFF)/tawny_mxe.odb $(HANDOFF)/tawny_mxe_ss.spef $(HANDOFF)/tawny_mxe_tt.spef $(HANDOFF)/tawny_mxe_ff.spef: $(HANDOFF)/tawny_mxe.gds ;

$(HANDOFF)/tawny_mxe.lef $(HANDOFF)/tawny_mxe.pins.tcl $(HANDOFF)/tawny_mxe.v $(HANDOFF)/tawny_mxe_physical.v &: flow/10_views.tcl $(HANDOFF)/tawny_mxe.odb
	@mkdir -p $(LOGS)
	VIEW=abstract $(VIEW_RUN) > $(LOGS)/10_views_abstract.log 2>&1 || { tail -20 $(LOGS)/10_views_abstract.log; exit 1; }
	@grep -E "^(Abstract|Pins)" $(LOGS)/10_views_abstract.log

$(HANDOFF)/tawny_mxe_%.sdc: flow/10_views.tcl constraints/%.sdc $(HANDOFF)/tawny_mxe.odb $(HANDOFF)/tawny_mxe_ss.spef
	@mkdir -p $(LOGS)
	VIEW=constraints VIEW_MODE=$* $(VIEW_RUN) > $(LOGS)/10_views_$*.log 2>&1 || { tail -20 $(LOGS)/10_views_$*.log; exit 1; }

# One session for each mode and corner: tawny_mxe_MODE_CORNER.lib
$(VIEW_MODELS): $(HANDOFF)/tawny_mxe_%.lib: flow/10_views.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF)/tawny_mxe.odb \
    $(HANDOFF)/tawny_mxe_ss.spef $(HANDOFF)/tawny_mxe_tt.spef $(HANDOFF)/tawny_mxe_ff.spef
	@mkdir -p $(LOGS)
	VIEW=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) \
	  $(VIEW_RUN) > $(LOGS)/10_views_$*.log 2>&1 || { tail -20 $(LOGS)/10_views_$*.log; exit 1; }

# VIEW COMPARISON
# The abstract against the netlist and the pin order, then each timing model at SS and FF against the block's own
# timing with its parasitics. The block sessions are the long ones and run in parallel under make -j.
VIEW_CHECKS = $(CHECKS)/views
VIEW_CHECK_CASES = func_ss func_ff shift_ss shift_ff
VIEW_CHECK_RUN = $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl

$(VIEW_CHECKS)/block_%.txt: scripts/check_views.tcl $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECKS)
	PART=block MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/block_$*.log 2>&1 || { tail -20 $(VIEW_CHECKS)/block_$*.log; exit 1; }

views-check: $(foreach case,$(VIEW_CHECK_CASES),$(VIEW_CHECKS)/block_$(case).txt)
	@status=0; \
	PART=pins $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/pins.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|INFO)" $(VIEW_CHECKS)/pins.log || { echo "FAIL check_views pins: no verdict"; status=1; }; \
	for case in $(VIEW_CHECK_CASES); do \
	  PART=model MODE=$${case%_*} CORNER=$${case#*_} $(VIEW_CHECK_RUN) > $(VIEW_CHECKS)/model_$$case.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|INFO)" $(VIEW_CHECKS)/model_$$case.log || { echo "FAIL check_views $$case: no verdict"; status=1; }; \
	done; \
	exit $$status

# SKEW SCHEDULE DOCUMENT
# Written from the clock check's logs, also when a group misses its plan; RUN names the run that made them.
skew-doc:
	@test -n "$(RUN)" || { echo "FAIL skew-doc: RUN=... must name the run of the hand-off database"; exit 1; }
	-@$(MAKE) --no-print-directory check-clock
	python3 scripts/skew_schedule_rst.py --run "$(RUN)"

# OWN CHECKS
# Each check runs to its end and prints its verdict; the target fails when any of them failed.
OWN_CHECKS = check-clock check-shift-exceptions check-cells check-routing scan-shift xcheck

checks: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@failed=""; \
	for target in $(OWN_CHECKS); do \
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

scan-shift: $(HANDOFF)/tawny_mxe.v
	@NETLIST=$(HANDOFF)/tawny_mxe.v CHAINS=$(FLOW)/scan_chains.txt FLOW_DIR=$(FLOW) bash scripts/scan_shift.sh

xcheck:
	@FLOW_DIR=$(FLOW) bash scripts/xcheck.sh

# SIGN-OFF
# The sign-off command and the own checks run on the hand-off, and the target fails if either failed.
signoff: $(HANDOFF)/tawny_mxe.gds
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.failed
	$(SIGNOFF) run signoff/tawny_mxe.toml || touch $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory checks || touch $(CHECKS)/signoff.failed
	@test ! -e $(CHECKS)/signoff.failed
