ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/source
ECO1_FLOW = $(ECO1)/flow
ECO1_HANDOFF = $(ECO1)/handoff
ECO1_CHECKS = $(ECO1)/checks
ECO1_START = build/flow/eco/tawny_mxe.odb
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

.PHONY: eco1-source eco1-synth eco1 eco1-round eco1-checks eco1-formal eco1-views eco1-views-check eco-signoff eco-ci eco1-release-bench

eco1-source: $(ECO1)/design.json
eco1-synth: $(ECO1_FLOW)/1_synth.v
eco1: $(ECO1_HANDOFF)/tawny_mxe.gds

# PATCHED COPY
# Release 1.1 stays as it is. The patch applies to a copy of its RTL, bench and formal harness, and the copy's
# design file names the copied files.
$(ECO1)/source.stamp: eco/eco1.patch design.json $(RTL_FILES) $(wildcard tb/*.sv tests/formal/*) force
	$(stamp)

$(ECO1)/design.json: $(ECO1)/source.stamp
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb design.json $(ECO1_SOURCE)/
	cp -r tests/formal $(ECO1_SOURCE)/tests/
	patch -s -p1 -d $(ECO1_SOURCE) < eco/eco1.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) $@

$(ECO1_RTL): $(ECO1)/design.json ;

# DERIVED EDIT
# The changed module is read in both versions and the patched one proved equal to the released one with the
# removed input held at a constant. The ECO stage applies that constant in the released netlist.
$(ECO1_FLOW)/eco1_derive.txt: eco/eco1_derive.tcl $(ECO1_RTL)
	@mkdir -p $(ECO1_FLOW)/logs
	RELEASED_RTL=rtl PATCHED_RTL=$(ECO1_SOURCE)/rtl DERIVED=$@ $(YOSYS) -c eco/eco1_derive.tcl \
	  > $(ECO1_FLOW)/logs/eco1_derive.log 2>&1 || { tail -20 $(ECO1_FLOW)/logs/eco1_derive.log; exit 1; }
	@grep "^DERIVE" $(ECO1_FLOW)/logs/eco1_derive.log

# The patched RTL is synthesised in full, for the equivalence check of the edited layout.
$(ECO1_FLOW)/1_synth.stamp: flow/1_synth.tcl $(ECO1_RTL) force
	$(stamp)

$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/1_synth.stamp
	FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" $(YOSYS) -c flow/1_synth.tcl > $(ECO1_FLOW)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/1_synth.log; exit 1; }
	@tail -8 $(ECO1_FLOW)/reports/1_synth.cells.txt

# ECO STAGE
# The edit runs on the released hand-off, and the route attempts of the release's rounds follow in the ECO's folder.
$(ECO1_FLOW)/eco1.stamp: eco/eco1.tcl $(ECO1_FLOW)/eco1_derive.txt $(ECO1_START) $(MXE_SDC) force
	$(stamp)

$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1.stamp
	@mkdir -p $(ECO1_FLOW)/logs
	FLOW_DIR=$(ECO1_FLOW) $(MAKE) --no-print-directory FLOW=$(ECO1_FLOW) eco1-round

eco1-round:
	$(call eco_round,eco1,$(ECO1_START),eco/eco1.tcl)

$(ECO1_FLOW)/eco1_finish.stamp: flow/8_finish.tcl $(ECO1_FLOW)/eco1.odb constraints/func.sdc constraints/shift.sdc force
	$(stamp)

# Sub-makes that run the own checks and views on the ECO name its folder as HANDOFF, and take it as built.
ifneq ($(HANDOFF),$(ECO1_HANDOFF))
$(ECO1_HANDOFF)/tawny_mxe.gds: $(ECO1_FLOW)/eco1_finish.stamp
	FINISH_INPUT=$(ECO1_FLOW)/eco1.odb FINISH_DIR=$(ECO1_HANDOFF) FLOW_DIR=$(ECO1_FLOW) \
	  $(OPENROAD) -no_init -no_splash -exit flow/8_finish.tcl > $(ECO1_FLOW)/logs/eco1_finish.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/eco1_finish.log; exit 1; }
endif

# CHECKS OF THE ECO
# The release's check and view targets run on the ECO's folder, in one make each with the ECO's GDS taken as
# built: a make below them would not inherit -o and would finish release 1.1's database into that folder.
ECO1_MAKE = VIEWS_DIR=$(ECO1_HANDOFF) CHECK_DIR=$(ECO1_CHECKS)/views DESIGN_JSON=$(ECO1)/design.json \
  XCHECK_DIR=$(ECO1_CHECKS)/xcheck SCAN_SHIFT_DIR=$(ECO1_CHECKS)/scan_shift \
  $(MAKE) --no-print-directory HANDOFF=$(ECO1_HANDOFF) CHECKS=$(ECO1_CHECKS) LOGS=$(ECO1_FLOW)/logs \
  -o $(ECO1_HANDOFF)/tawny_mxe.gds

eco1-checks: $(ECO1_HANDOFF)/tawny_mxe.gds $(ECO1)/design.json
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_MAKE) -k $(OWN_CHECKS) || { echo "FAIL own checks of eco1"; exit 1; }
	@echo "PASS own checks of eco1"

# The mutant proofs run in the patched copy, whose harness names the copied files.
eco1-formal: $(ECO1)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) -f $(CURDIR)/Makefile formal -j$(THREADS)

eco1-views: $(ECO1_HANDOFF)/tawny_mxe.gds
	$(ECO1_MAKE) views

# The views check, and the comparison with release 1.1's views for the top
eco1-views-check: eco1-views views
	$(ECO1_MAKE) views-check
	python3 scripts/compare_views.py $(HANDOFF) $(ECO1_HANDOFF) | tee $(ECO1_CHECKS)/compare_views.txt

eco-signoff: $(ECO1_HANDOFF)/tawny_mxe.gds $(ECO1_FLOW)/1_synth.v
	@mkdir -p $(ECO1_CHECKS)
	@rm -f $(ECO1_CHECKS)/signoff.failed
	$(SIGNOFF) run eco/tawny_mxe_eco1.toml || touch $(ECO1_CHECKS)/signoff.failed
	$(MAKE) --no-print-directory eco1-checks || touch $(ECO1_CHECKS)/signoff.failed
	$(MAKE) --no-print-directory eco1-formal || touch $(ECO1_CHECKS)/signoff.failed
	@test ! -e $(ECO1_CHECKS)/signoff.failed

# The ECO's design and bench checks run on the patched copy in CI. Its mutant proofs run in make signoff, since
# with them CI took 24 min 29 s beside a flow run.
eco-ci: $(ECO1)/design.json
	$(SIGNOFF) run eco/tawny_mxe_eco1.toml --only design,bench

# FAILING CASE
# Release 1.1's RTL against the ECO's bench must fail the mem reset latency phase, which the change mends.
eco1-release-bench: $(ECO1)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2] + "/", "") for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO1)/design.json $(ECO1_SOURCE) $(ECO1)/release_bench.json
	printf '%s\n' 'include = ["signoff/tawny_mxe.limits.toml", "signoff/tawny_mxe.common.toml"]' \
	  'design = "$(ECO1)/release_bench.json"' 'name = "tawny_mxe"' > $(ECO1)/release_bench.toml
	$(SIGNOFF) run $(ECO1)/release_bench.toml --only bench --out $(ECO1)/release_bench \
	  | tee $(ECO1)/release_bench.txt || true
	@grep -h -E "^(BENCH FAIL at .* mem reset, anchor|LATENCY|RUN mem_reset_latency)" \
	  $(ECO1)/release_bench/bench/run.test=reset_mem.log
	@grep -q -E "^BENCH FAIL at .* mem reset, anchor" $(ECO1)/release_bench/bench/run.test=reset_mem.log \
	  || { echo "FAIL eco1-release-bench: release 1.1's RTL passes the mem reset latency phase"; exit 1; }
	@echo "PASS eco1-release-bench: release 1.1's RTL fails the mem reset latency phase of test=reset_mem"
