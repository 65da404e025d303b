# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

This commit carries the changed anchor rule of review case C3, in which
each slot keeps a compared-up-to position, the anchor comparator compares
the anchor's bytes as their beats are written into staging, and the forward
pass after landing starts there, with the fix of review case F4 (03b771c).

Run 30 (`runs/r30_clean_run.rst`) built commit 33843ab with `make signoff
THREADS=12` from a clean clone and an empty build. Its sign-off ended
SIGNOFF PASS (29 checks passed, 5 not applicable), and the project's own
checks passed. Setup and hold are met in both modes at SS, TT and FF (worst
setup +6.6 ps at SS in func, worst hold +0.4 ps at FF in shift), and core_clk
skew among the unscheduled flops is 58.7 ps at SS and 60.0 ps at FF. Later
commits change only documents.

Release 1.1 (tag `v1.1`, commit 33843ab, run 30) is the last release:
`signoff run signoff/tawny_mxe.toml --release` on run 30's hand-off also
ended SIGNOFF PASS (29 passed). Release 1.0 (tag `v1.0`, run 22) holds the
old anchor rule, under which C3 was open.

![Hand-off database of run 30: macros dark, engine 0 red, engine 1 salmon, anchor comparator yellow, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is run 30's hand-off database, drawn by `scripts/layout_png.py`
(`make picture DB=...`).

## RTL freeze and outline

The RTL is frozen at commit 9fbd96c. A later RTL change needs a reason from a
report, a review or a failing test. Since the freeze:

- ddb084a gives the core reset synchroniser one second stage instead of three
  copies, because the sign-off crossings check found its first stage feeding
  three flip-flops. Run 11 routed it, and the crossings check passes.
- 2c35446 loads the match port register only while `match_valid` is low, so
  `match_ready` reaches 2 flip-flops instead of the queue's write enables
  (run 12's worst path, -22.9 ps); the port now carries at most one match
  every two cycles, as the interface states.
- 72b2777 and f243947 register the history landing selects and bank selects
  of each engine at the read's issue, with a copy for each 32-bit group
  (run 12: -16.0 ps from engine 0's position through a 123-load select).
- The changed anchor rule (review case C3, an item of the closure work)
  adds the anchor comparator `mxe_anchor_check` and the slot's
  compared-up-to position (runs 17, 21, 23 and 24). 30b5652 registers the
  comparator's lane matches a cycle ahead, because its lane-line update was
  the worst path class of run 24 (-45.6 ps at SS at global route).
- 03b771c registers an update of the comparator that meets its lane's lookup
  and gives it to the engine of a replay a cycle later, because the bench
  showed a lone replay to line 7 of its second window at 30.38 of 13.41
  core cycles (review case F4).

Cells grew after the freeze (79,255 after synthesis in run 30, 69,097 before
the anchor comparator), so the floorplan reads 58.1% today inside the frozen
outline; the floorplan check judges the 54% at the freeze's area and reports
today's figure.

The outline is fixed from 54% utilization at 1.5:1. The floorplan stage uses
these figures, and `scripts/check_floorplan.tcl` holds them:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

The figures below are run 30's hand-off (`build/flow/eco/` after ECO round
3, commit 33843ab), from the sign-off run and own checks of its `make
signoff`, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, func | no negative slack | SS +6.6, TT +185.5, FF +236.9 ps | run 30 |
| hold, func | no negative slack | SS +25.4, TT +20.5, FF +5.0 ps | run 30 |
| setup, shift | no negative slack | SS +840.8, TT +853.7, FF +861.3 ps | run 30 |
| hold, shift | no negative slack | SS +16.7, TT +14.0, FF +0.4 ps | run 30 |
| slew | at most 320 ps | none over; worst 254.8 ps at SS, 233.6 at TT, 239.0 at FF | run 30 |
| rtl check | registers match the RTL | pass, 10,989 of 10,989 next states, 201 outputs, 1,653 macro inputs | run 30 |
| setup at SS, func, before routing | | -7.1 ps at placement, -1.4 ps after the tree's repair, -3.9 ps after repair at global route, -3.9 ps routed; +2.4 ps after ECO rounds 1 and 2 (finish stage), +6.6 ps after round 3 | run 30 |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.70 | run 30 |
| window-filling rate (own figure) | reported | 16.52 | run 30 |
| latency, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports, 13.41 core cycles) | worst 12.41 for anchors of 1, 16, 17, 48, 96 and 191 bytes (12.41, 12.40, 12.40, 12.40, 12.40, 12.39), 12.38 for replays whose match ends in line 6 and in line 7 of their second window, 12.41 and 12.40 at the top clamp, each at 64 start delays, and 12.41 after core and mem resets | run 30 |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | lines 99.25%, branches 98.55%; 27 of 30 and 17 of 20 | run 30 |
| cells | about 50,000 (ENGINES 2 to 6) | 79,255 after synthesis, 91,061 placed, at ENGINES = 2, the lowest setting | run 30 |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 58.1% today, core 236.088 x 157.410 um | run 30 |
| SLVT share | at most 25% of cells | 11.24% (10,231 of 91,061) | run 30 |
| core_clk insertion delay | at most 350 ps | SS 291.0 ps, FF 211.3 ps | run 30 |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 58.7 / 60.0 ps, mem_clk 24.7 / 25.2 ps, reg_clk 3.4 / 3.3 ps | run 30 |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 3.3 / 5.0 ps, staging macros 3.7 / 2.9 ps, other macros 4.2 / 4.1 ps, return writes 11.1 / 9.4 ps | run 30 |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 41.0 ps (core_clk at FF) | run 30 |
| hold buffers | under 10% of cell area | 7.68% (936.9 of 12,199.1 um2) | run 30 |
| static IR drop | at most 3% per rail | VDD 2.16% (15.1 mV), VSS 1.80% (12.6 mV) | run 30 |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 30 |
| DRC, LVS, routing | clean | pass (DRC on 77 of 384 windows), router 0 violations | run 30 |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 167 endpoints | run 30 |
| crossings | listed schemes | pass, 13 of 13 | run 30 |
| timing models against the block | within 2 ps at every port | pass at SS and FF in both modes, largest difference printed as 0.0 ps; abstract, pin order and M7 openings (1,240 needed and found) pass | run 30 |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the skew
  schedule with achieved offsets (`doc/skew_schedule.rst`, generated from run
  30's hand-off) and the review table (`doc/design_review.rst`). The
  integration notes (`doc/integration.rst`) give run 28's insertion delays,
  mean arrivals and port slacks, printed by `scripts/integration_figures.tcl`
  (`runs/r28_integration_figures.txt`), and run 22's figures elsewhere
  (view sizes, the first models, scan chains). Run 30's output of the same
  script is in `runs/r30_integration_figures.txt`.
- Murphi models of the slot protocol (`make model`), the Python reference
  model and its generated cases, for the changed anchor rule.
- Full RTL at `ENGINES = 2` with the changed anchor rule and the F4 fix, and
  the self-checking bench.
- Sign-off: one `make signoff THREADS=12` from a clean clone of 33843ab (run
  30) gave SIGNOFF PASS, with setup, hold, slew and capacitance in both modes
  at SS, TT and FF, the rtl check, gatesim on the synthesized and final
  netlists and the record check, and the project's own checks passed: the
  clock check (skew, insertion, skew schedule) at SS and FF, the cell check,
  free M7 tracks, the shift-mode hold exceptions, the scan shift through all
  16 chains and the four-state check.
- The core_clk skew miss of run 28 (85.5 ps at SS): ECO rounds 1 and 2 give
  late leaf buffers whose wire from their driver is slow a driver of their
  own, on the extracted wires (runs 29 and 30).
- Bench, coverage, mutants and `make formal` on this commit's RTL: 17 of 17
  bench items, 99.25% of lines and 98.55% of branches, 27 of 30 and 17 of
  20 mutants caught (survivors 15, 16, 96, 98 and 107 proved by `make
  formal`, and 27 without test or proof), in run 30's sign-off.
- In run 26's draw, mutant 0 is caught by the `held lanes` phase of
  `test=stalls`, and mutant 113 is shown by `make formal` to reach the
  comparator's ports (`check_anchor_load_after_clear` fails as it must);
  the review table gives why no block port result or bound shows it.

Open:

- A lone window whose mem reset pin falls 0.40 ns after its last R beat
  still lands, but the lost-slot pulse frees its comparator lane before the
  lookup, and `match_valid` comes 15.58 to 27.15 core cycles after the last
  beat (24 rounds, in a probe outside the repository, against 13.41). The
  interface does not say whether a mem reset counts as contention. No bench
  run covers it (review table, surviving mutants).
- Mutant 27 of run 26's draw (lane 2's line 7 mask) survives the mutant
  check, as does the same change in this commit's draw (run 30's sign-off:
  `rtl/mxe_anchor_check.sv:335`). It changes only when lane 2's line 7 is
  compared, which the interface leaves free and which shows only in timing
  under contention, where no bound applies. `make monitor`
  catches it outside sign-off, since it reads inside the design.

- `runs/signoff.csv` holds run 28's record, against which run 30's record
  check passed, and `doc/integration.rst` keeps run 28's tables beside run
  30's output of the same script (`runs/r30_integration_figures.txt`).

Not done:

- Cells: 79,255 after synthesis (run 30) at the lowest setting `ENGINES = 2`, above
  the mission's estimate of about 50,000; no smaller setting exists.

Weaknesses:

- DRT-1231 stopped the first route attempt of ECO round 1 on two pins that
  no edit touched in every run up to run 26, and a later attempt routed
  clean; in runs 28 to 30 every first attempt routed. Its cause is not
  found.
- ECO rounds 1 and 2 repair setup on global-route parasitics, which read
  run 28's worst path about 12 ps kinder than its extracted wires. Round 3's
  SLVT step judges extracted wires but only changes flavours.
- The finish stage reads the constraints before the parasitics, so the
  port budgets count from a register chosen without wires, and its port
  slacks differ from sign-off's by up to about 14 ps (run 26, measured with
  `scripts/integration_figures.tcl`).
- Run 28's global-route database differs from run 27's in bytes (one list
  of 2,646 entries against 2,645) with equal log and guides; every other
  stage database up to the finish stage is equal. Runs 28, 29 and 30 have
  equal databases up to the finish stage.
- The clock-tree stage's estimate of clock wires differs from the extraction
  by -25 to +9 ps at single macro pins (`scripts/clock_estimate.tcl`), and
  the estimate of a moved macro root was 20 ps off in run 25, so the skew
  schedule lands only after the ECO rounds, and ECO round 3 now moves a root
  only for a unit outside the tolerance.
- The skew repair of ECO rounds 1 and 2 splits a late leaf only where the
  wire from its driver takes 20 ps or more at SS. A branch that is late for
  another reason is printed as not split and left to the clock check.
- `flow/9_eco3.tcl` repeats the clock-arrival procedures of `flow/9_eco.tcl`.
- Detailed routing takes about 32 GB of the machine's 47 GB, so a full run
  must not have other large jobs beside it.
- Every stage's stamp holds `THREADS` and the Makefile's checksum, and
  `make skew-doc` and `make checks` depend on the hand-off. Run without the
  build's `THREADS`, they rebuild the flow from synthesis: in run 26's build
  `make skew-doc RUN=...` at the default of 8 threads redid synthesis to
  global route before it was stopped at detailed routing. Give both the
  build's `THREADS=12`.
- Three of the formal proofs rest on facts that are not proved on the RTL: a
  bound in time on the stream count, the slot protocol as the Murphi model
  checks it, and `scan_en` at 0, so shift mode is not covered for the
  clock-gate survivor.
- `make monitor` checks a lane's progress only at lookups after the
  comparator has gone idle, and it is not in CI.

The figures above are from run 30 and the runs that `runs/index.rst` lists.
`.ci/run` on a clean checkout of commit 7ed4b97, whose code this commit
keeps, with an empty HOME, took 13 minutes 54 seconds with 8 threads while
run 30's flow ran beside it, and passed (`make formal`: 8 passed).

## Building and testing

The tools are those installed on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, `make formal`, the flow through placement without timing weights, `signoff run --early` on the placed database, and the floorplan check |
| `make synth floorplan pdn place` | the front half of the flow, one checkpoint a stage in `build/flow/` |
| `make cts groute route final eco` | the back half, to the hand-off in `build/flow/eco/` after three ECO rounds (repair on global routes and extracted wires twice, then the skew groups' clock cells and SLVT flavours on setup paths under 5 ps, judged on extracted wires) |
| `make views` | the hand-off views beside the ECO stage's database: abstract, pin order, netlists, constraints and six timing models |
| `make views-check` | the abstract against the netlist and pin order, and each SS and FF model against the block's own timing |
| `make skew-doc RUN=...` | the clock check at SS and FF, and `doc/skew_schedule.rst` written from it |
| `make checks` | the project's own back-end checks |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/tawny_mxe.toml` and the own checks |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make monitor` | every bench run again with a monitor of the anchor comparator's position at each lookup (outside CI and sign-off, since it reads inside the design) |
| `make formal` | the proofs that six surviving mutants change no port, and two changes that must fail: eight Yosys runs of up to 1 GB each. CI runs them at `-j$(THREADS)`, all at once with 8 threads, so CI takes about as long as the longest proof (5 min 3 s in a `-j3` run that took 8 min 27 s in all; the 8-thread time is not measured) |

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes, not their dates. `THREADS` (default 8) is the thread
count of every OpenROAD stage.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one Tcl script per stage, settings in `flow/config.tcl`, skew schedule |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | plan (specification with floorplan and clocking), interface, review table |
| `runs/` | table of runs, run records and the layout picture |
