# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

The current hand-off is ECO 1 on release 1.1. Under release 1.1 a mem
reset that fell just after the last beat of a lone window freed that
window's comparator lane after it had landed, and the match came up to 27.4
core cycles after the last beat against the latency bound of 13.41. A mem
reset now ends only the slots whose read is lost and frees no lane
(Tawny-MXE plan, sections Resets and Changes after release). The RTL and
bench changes are one patch, `eco/eco1.patch`, which make applies to a copy
under `build/eco1/source`, and the ECO stage `eco/eco1.tcl` edits release
1.1's routed database: one tie cell in the place of two fillers holds the
two gates of the comparator's clear that read the lost-slot pulse. The edit
is derived from the patched RTL by `eco/eco1_derive.tcl`, which proves the
patched comparator equal to the released one with that input held at 0.
`signoff/tawny_mxe_eco1.toml` signs it off with the same limits, a [frozen]
table against release 1.1's hand-off and the ECO's own goals.

Run 33 (`runs/r33_clean_run.rst`) is `make signoff THREADS=12` from a
clean clone with an empty build. It rebuilt release 1.1 to the same hand-off
database as run 30 and signed it off (SIGNOFF PASS, 29 passed, own checks
pass), then built ECO 1 on it and signed that off (SIGNOFF PASS for
`tawny_mxe_eco1`, 30 passed, own checks and `make eco1-formal` pass). Its
route stage was killed once for memory and make resumed from it in the same
build, as the record says. Run 32 (`runs/r32_eco1_trial.rst`) was the trial
of the ECO on run 30's hand-off, and wrote the same ECO database file.

Release 1.2 (tag `v1.2`, on the commit of this README) is ECO 1 on release
1.1: `signoff run signoff/tawny_mxe_eco1.toml --release` on run 33's ECO
hand-off (clone at e73439f, whose code and configuration this commit keeps)
ended SIGNOFF PASS (30 passed). Release 1.1 (tag `v1.1`, commit 33843ab, run
30) is the frozen level that ECO 1 starts from: `signoff run
signoff/tawny_mxe.toml --release` on run 30's hand-off ended SIGNOFF PASS (29
passed). Release 1.0 (tag `v1.0`, run 22) holds the old
anchor rule, under which review case C3 was open. Release 1.1 carries the
changed anchor rule of C3, in which each slot keeps a compared-up-to
position, the anchor comparator compares the anchor's bytes as their beats
are written into staging, and the forward pass after landing starts there,
with the fix of review case F4 (03b771c).

![Hand-off database of ECO 1 (run 33): macros dark, engine 0 red, engine 1 salmon, anchor comparator yellow, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is ECO 1's hand-off database of run 33, drawn by `scripts/layout_png.py`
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

The ECO 1 column is run 33's ECO hand-off (`build/eco1/handoff/`, commit
e73439f for the ECO part), from the sign-off run and own checks of its `make
signoff`. The release 1.1 column is run 30's hand-off (`build/flow/eco/` after
ECO round 3, commit 33843ab), from its `make signoff`.

| Target | Limit | ECO 1 (run 33) | Release 1.1 (run 30, repeated by run 33) |
|---|---|---|---|
| setup, func | no negative slack | SS +6.6, TT +185.5, FF +238.4 ps | SS +6.6, TT +185.5, FF +236.9 ps |
| hold, func | no negative slack | SS +26.1, TT +20.5, FF +5.0 ps | SS +25.4, TT +20.5, FF +5.0 ps |
| setup, shift | no negative slack | SS +840.8, TT +853.7, FF +861.3 ps | SS +840.8, TT +853.7, FF +861.3 ps |
| hold, shift | no negative slack | SS +17.3, TT +13.1, FF +1.3 ps | SS +16.7, TT +14.0, FF +0.4 ps |
| slew | at most 320 ps | none over; worst 254.8 ps at SS, 233.6 at TT, 239.0 at FF | the same |
| rtl check | registers match the RTL | pass against the patched RTL, 10,989 of 10,989 next states, 201 outputs, 1,653 macro inputs | pass, the same counts |
| ECO goals | 1 cell added, none removed or moved, at most 30 nets routed again | 1 added (the tie cell), 0 removed, resized or moved, 25 nets rerouted (2 of them the change's); ports, pins, pin order, outline, placement and clock tree unchanged | |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.70 | 11.70 |
| window-filling rate (own figure) | reported | 16.52 | 16.52 |
| latency, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports, 13.41 core cycles) | worst 12.41 as in release 1.1, and 12.41 with a mem reset at 14 points from a lone window's first beat and 0.40 ns after its last (anchors of 1 to 191 bytes) | worst 12.41 for anchors of 1 to 191 bytes, replays 12.38, top clamp 12.41, after core and mem resets 12.41; the mem reset points give up to 27.39 (run 31) |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | lines 99.25%, branches 98.56%; 28 of 30 and 17 of 20 (27 now caught) | lines 99.25%, branches 98.55%; 27 of 30 and 17 of 20 |
| cells | about 50,000 (ENGINES 2 to 6) | 78,762 after synthesis of the patched RTL, 91,062 placed, at ENGINES = 2, the lowest setting | 79,255 after synthesis, 91,061 placed |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | unchanged | 53.99% at the freeze's area, 58.1% today, core 236.088 x 157.410 um |
| SLVT share | at most 25% of cells | 11.24% (10,231 of 91,062) | 11.24% (10,231 of 91,061) |
| core_clk insertion delay | at most 350 ps | SS 290.9 ps, FF 211.2 ps | SS 291.0 ps, FF 211.3 ps |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 58.6 / 59.9 ps, mem_clk 24.7 / 25.2 ps, reg_clk 3.4 / 3.3 ps | core_clk 58.7 / 60.0 ps, mem_clk 24.7 / 25.2 ps, reg_clk 3.4 / 3.3 ps |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 4.0 / 4.6 ps, staging macros 3.7 / 2.9 ps, other macros 4.2 / 4.1 ps, return writes 11.1 / 9.4 ps | loop registers 3.3 / 5.0 ps, staging macros 3.7 / 2.9 ps, other macros 4.2 / 4.1 ps, return writes 11.1 / 9.4 ps |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 40.9 ps (core_clk at FF) | farthest 41.0 ps (core_clk at FF) |
| hold buffers | under 10% of cell area | 7.68% (936.9 of 12,199.2 um2) | 7.68% (936.9 of 12,199.1 um2) |
| static IR drop | at most 3% per rail | VDD 2.16% (15.1 mV), VSS 1.80% (12.6 mV) | the same |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | pass, 1,241 free tracks |
| DRC, LVS, routing | clean | pass, ECO route 43 to 0 violations | pass (DRC on 77 of 384 windows), router 0 violations |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 167 endpoints | pass, 16 chains, 167 endpoints |
| crossings | listed schemes | pass, 13 of 13 | pass, 13 of 13 |
| timing models against the block | within 2 ps at every port | pass at SS and FF in both modes (views check of run 33); against release 1.1's models at most 0.81 ps apart (`runs/r33_compare_views.txt`), pins and pin order equal | pass at SS and FF in both modes; abstract, pin order and M7 openings pass |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`, with the landed-slot rule and the section
  Changes after release), interface (`doc/interface.rst`, with the rule in
  its mem reset rows and the latency bound behind held windows), the skew
  schedule with achieved offsets (`doc/skew_schedule.rst`, generated from run
  33's ECO 1 hand-off) and the review table (`doc/design_review.rst`, with rows L1
  to L5, E1 and E2 of the landed-slot rule).
- Murphi models of the slot protocol (`make model`): the message model gives
  a mem reset at each point of a slot's last beat and holds the comparator
  lanes (1,123,654 states, no error), and its variant that frees a landed
  slot's lane at the lost-slot pulse fails as it must. The Python reference
  model has no mem reset and is unchanged.
- Full RTL at `ENGINES = 2` with the changed anchor rule and the F4 fix, and
  the self-checking bench (release 1.1); ECO 1's patch of both.
- ECO 1: the failing case first (run 31, release 1.1's RTL fails 12 of 90
  mem reset rounds, 15.79 to 27.39 cycles), the edit derived from the
  patched RTL, the ECO stage on release 1.1's hand-off, and its sign-off
  (runs 32 and 33: SIGNOFF PASS for `tawny_mxe_eco1`, own checks pass, views
  check passes, views compared with release 1.1's).
- Release 1.1 sign-off: one `make signoff THREADS=12` from a clean clone of
  33843ab (run 30) gave SIGNOFF PASS and the own checks passed, and run 33
  repeated it on the same database.
- `runs/signoff.csv` is run 33's record for both levels (`--record` runs of
  their own after its `make signoff`; its release and ECO sign-offs had
  passed their record checks against runs 28 and 32).
- The tables of `doc/integration.rst` are from ECO 1's hand-off
  (`runs/r32_integration_figures.txt`), and `doc/skew_schedule.rst` from run
  33's clock check of it.
- Mutant 27 (lane 2's line 7 mask): the interface now states that the
  latency bound holds behind up to two windows whose beats the memory holds
  back, and `test=stalls` checks it with replays whose match ends in line 7
  of their second window in lane 2 (at most 12.38 cycles; the mutation by
  hand gives 29.41 to 30.52 and fails all 8 groups). Sign-off's mutant check
  on ECO 1 catches it (run 33: 28 of 30 and 17 of 20; survivors 15, 16, 96,
  98 and 107, which `make eco1-formal` proves).

Open:

- The ECO's route reroutes about 23 nets away from the edit (run 32), where
  the router's first pass over the released database finds violations; the
  change itself needs two.

Not done:

- Cells: 79,255 after synthesis (run 30) at the lowest setting `ENGINES = 2`, above
  the mission's estimate of about 50,000; no smaller setting exists.

Weaknesses:

- ECO 1's mem reset latency phase takes a landing as required only from
  4.81 ns after the last beat, because the interface gives no time at which
  the core ends the lost slots; at the pins 0.625 ns and 0.40 ns after the
  last beat either outcome passes, though a landed slot must meet the bound.
  The pin always falls at one phase of mem_clk.
- The held-lane groups reach lane 2 only because lanes are taken lowest
  first, which no port shows, and they catch mutant 27 only while the
  replay's comparison trails its beats.
- No bench run covers a core reset during or right after a mem reset, a
  context read in flight at the lost-slot pulse, or the kept word at a mem
  reset. STATUS counts candidates in the intake's check stages as not live,
  which the interface does not say, and the interface gives no request queue
  depth.
- `scripts/compare_views.py` compares the worst value of each table, so a
  change inside a table that leaves its worst value is not reported.
- Run 33's route stage was killed once for memory and resumed in the same
  build, and the patched RTL's synthesis ran in a second make of the same
  build (`runs/r33_clean_run.rst`).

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

The figures above are from runs 30 and 33 and the runs that `runs/index.rst`
lists. `.ci/run` on a clean checkout of commit cfcff85 with an empty HOME
passed in 24 minutes 29 seconds with 8 threads while run 33's flow ran beside
it (its detailed routes take 12 of the 15 cores); that CI also ran the ECO's
mutant proofs, which e73439f moved out of CI into `make signoff` to keep CI
near 20 minutes. `.ci/run` on a clean checkout of 45d9fee, whose code and
configuration this commit keeps, with an empty HOME passed in 17 minutes 48
seconds while the views check and a record run of run 33 ran beside it.

## Building and testing

The tools are those installed on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, `make formal`, the flow through placement without timing weights, `signoff run --early` on the placed database, the floorplan check, and ECO 1's design and bench checks on the patched copy (`make eco-ci`) |
| `make synth floorplan pdn place` | the front half of the flow, one checkpoint a stage in `build/flow/` |
| `make cts groute route final eco` | the back half, to the hand-off in `build/flow/eco/` after three ECO rounds (repair on global routes and extracted wires twice, then the skew groups' clock cells and SLVT flavours on setup paths under 5 ps, judged on extracted wires) |
| `make views` | the hand-off views beside the ECO stage's database: abstract, pin order, netlists, constraints and six timing models |
| `make views-check` | the abstract against the netlist and pin order, and each SS and FF model against the block's own timing |
| `make skew-doc RUN=...` | the clock check at SS and FF, and `doc/skew_schedule.rst` written from it |
| `make checks` | the project's own back-end checks |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/tawny_mxe.toml` and the own checks, then ECO 1 (`make eco-signoff`) |
| `make eco1` | ECO 1: the patched copy in `build/eco1/source`, the derive step, the ECO stage on release 1.1's hand-off and its finish, to `build/eco1/handoff/` |
| `make eco-signoff` | the patched RTL's synthesis, `signoff run signoff/tawny_mxe_eco1.toml`, the own checks on the ECO's hand-off (`make eco1-checks`) and the mutant proofs on the patched copy (`make eco1-formal`) |
| `make eco1-views-check` | the ECO's views, the views check on them, and `scripts/compare_views.py` against release 1.1's views |
| `make eco1-release-bench` | release 1.1's RTL against the ECO's bench, which must fail the mem reset latency phase |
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
| `signoff/` | sign-off configuration (release 1.1, ECO 1, their shared settings), the specification's limits, pending items |
| `eco/` | ECO 1: the patch of RTL, bench and formal harness, the derive step, the ECO stage and its make rules |
| `doc/` | plan (specification with floorplan and clocking), interface, review table |
| `runs/` | table of runs, run records and the layout picture |
