# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

**Release 1.0.** Run 22's hand-off passes sign-off,
`signoff run signoff/tawny_mxe.toml --release` gave SIGNOFF PASS on it, and
the project's own checks pass. Setup and hold are met in both modes at SS, TT
and FF (worst setup +4.1 ps at SS in func, worst hold +7.9 ps at FF in
shift), with no pin over the slew limit, and every skew group lands within
15 ps of its plan. The database comes from one `make signoff THREADS=12` in
a clean clone of commit ff7bd41, which ran synthesis to the second ECO round.
ECO round 3, which moves clock cells of the skew groups, was added later
(commit 65c703c), and make then ran only that round and the finish stage in
the same build. One `make signoff` of the release commit from a clean
checkout has not been run. The annotated tag `v1.0` marks the commit that carries this README, whose
RTL and flow are those of 65c703c.

One requirement is not met. Review case C3 stays open: a lone candidate with
an anchor longer than 16 bytes misses the 8-cycle latency by a cycle for
every further 16 bytes. The fix is on the branch `anchor` and is not merged
(see Status).

![Hand-off database of run 22: macros dark, engine 0 red, engine 1 salmon, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is run 22's hand-off database, drawn by `scripts/layout_png.py`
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

The changed anchor rule (review case C3) has its design, review and RTL on
the branch `anchor`, which is not merged (runs 17 and 21 here, run 23 on
the branch).

Cells grew after the freeze (69,097 after synthesis in runs 16 and 22), so the
floorplan reads 54.76% today inside the frozen outline; the floorplan check
judges the 54% at the freeze's area and reports today's figure.

The outline is fixed from 54% utilization at 1.5:1. The floorplan stage uses
these figures, and `scripts/check_floorplan.tcl` holds them:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

The figures below are run 22's hand-off (build/flow/eco/ after ECO round 3),
from the sign-off run `signoff run signoff/tawny_mxe.toml --release` on it
and the project's own checks, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, func | no negative slack | SS +4.1, TT +169.1, FF +230.7 ps | run 22 |
| hold, func | no negative slack | SS +29.3, TT +20.1, FF +10.9 ps | run 22 |
| setup, shift | no negative slack | SS +818.6, TT +839.5, FF +850.6 ps | run 22 |
| hold, shift | no negative slack | SS +29.3, TT +19.0, FF +7.9 ps | run 22 |
| slew | at most 320 ps | none over; worst 255.0 ps at SS, 250.8 ps at FF | run 22 |
| rtl check | registers match the RTL | pass | run 22 |
| setup at SS, func, before routing | | -25.6 ps at placement (corrected estimate), -7.8 ps before and +10.7 ps after repair at global route | runs 16 and 22 |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.25 | run 22 |
| window-filling rate (own figure) | reported | 16.43 | run 22 |
| latency, short anchor, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | 13.35 of 13.41 core cycles at the ports for anchors up to 16 bytes; anchors over 16 bytes add a cycle for every 16 bytes (review case C3, open) | run 22 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | lines 99.3%, branches 98.4%; 27 of 30 and 17 of 20, the six survivors proved unobservable by `make formal` | run 22 |
| cells | about 50,000 (ENGINES 2 to 6) | 69,097 after synthesis, 80,593 placed, at ENGINES = 2, the lowest setting | run 22 |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 54.76% today, core 236.088 x 157.410 um | run 22 |
| SLVT share | at most 25% of cells | 7.22% (5,818 of 80,593) | run 22 |
| core_clk insertion delay | at most 350 ps | SS 294.0 ps, FF 213.8 ps | run 22 |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 58.1 / 60.6 ps, mem_clk 20.8 / 24.0 ps, reg_clk 10.2 / 8.9 ps | run 22 |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 10.4 / 11.8 ps, staging macros 2.8 / 3.2 ps, other macros 6.8 / 7.0 ps, return writes 9.1 / 4.7 ps | run 22 |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 15.3 ps (mem_clk at FF) | run 22 |
| hold buffers | under 10% of cell area | 8.13% (887.5 of 10,911.6 um2) | run 22 |
| static IR drop | at most 3% per rail | VDD 2.17% (15.2 mV), VSS 1.80% (12.6 mV) | run 22 |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 22 |
| DRC, LVS, routing | clean | pass (DRC on 77 of 384 windows), router 0 violations | run 22 |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 167 endpoints | run 22 |
| crossings | listed schemes | pass, 13 of 13 | run 22 |
| timing models against the block | within 2 ps at every port | pass at SS and FF in both modes, largest difference under 0.05 ps | run 22 |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), the skew schedule with achieved
  offsets (`doc/skew_schedule.rst`, generated from run 22's hand-off) and the
  review table (`doc/design_review.rst`).
- Murphi models of the slot protocol (`make model`), the Python reference
  model and its generated cases, for the current anchor rule.
- Full RTL at `ENGINES = 2` and the self-checking bench: all twelve runs
  pass, with coverage and mutants passing.
- Setup, hold, slew and capacitance in both modes at SS, TT and FF, the rtl
  check and every other sign-off check on run 22's hand-off: SIGNOFF PASS, also with `--release`.
- The project's own checks on the same hand-off: the clock check (skew,
  insertion and the skew schedule, after the third ECO round moved two
  return-macro clock roots toward their pins and resized the loop registers'
  tree), the cell check, free M7 tracks, the shift-mode hold exceptions, the
  scan shift through all 16 chains and the four-state check.
- The hand-off views and their comparison (`make views`, `make views-check`):
  every model within 0.05 ps of the block at SS and FF in both modes.

Open:

- Review case C3: on this RTL a lone candidate whose anchor is longer than
  16 bytes misses the 8-cycle latency by a cycle for every further 16 bytes,
  because the forward pass compares the anchor again after landing. The
  changed anchor rule is built on the branch `anchor` (commit 4039bc5, with
  this flow merged in). There all bench runs pass (17 items), every anchor
  length meets the bound at 64 start delays and after core and mem resets
  (worst 12.41 of 13.41 cycles), candidate cycles are 11.70 and the
  window-filling figure 16.52, and coverage (99.2% lines, 98.5% branches)
  and mutants (27 of 30, 17 of 20) pass (sign-off run on 5ecf4bf). Of the six
  survivors, five are proved by `make formal` and one (26) has neither test
  nor proof: it changes only the timing of a window that holds the third of
  four comparator lanes, where no bound applies. Run 24, one `make signoff`
  from a clean clone of af364b4, was stopped before detailed routing with
  setup at SS at -43.5 ps after repair at global route (run 22: +10.7 ps),
  on the comparator's lane-line update (31 cells deep) and on advance-loop
  paths behind hold buffers; a fix of the tree stage put the loop registers
  on their plan and cleared most of the second class
  (`runs/r24_anchor_flow.rst`). The branch `run25` registers the
  comparator's lane matches a cycle ahead: +13.2 ps at placement and
  -0.3 ps after repair at global route, with the same bench figures. Its
  hand-off after three ECO rounds passes every sign-off check except
  `record`, which still holds run 22's figures (setup +10.3 ps at SS, hold
  +4.5 ps worst, shift FF), and the own clock check misses by 0.2 ps on the
  staging macros at SS (15.2 ps from plan). No `--record` run or views were
  made for it, and it is not merged. Its mutant draw catches 26 of 30 and
  16 of 20, with three survivors without test or proof
  (`runs/r25_comparator_pipeline.rst`). CI's test command passes on that
  branch (`.ci/run` on 3f2bc60).
  Until the rule is signed off and merged, the block meets the limits of the
  specification but not this requirement.
- Review case F4, found on the branch `run26-mutants` (3fae963): a lone
  replay whose match ends in line 7 of its second window took up to 30.38
  core cycles from its last R beat to `match_valid` against the bound of
  13.41, because the comparator updated line 7 in the cycle of the lookup.
  Since 03b771c the engine of a replay takes that update a cycle later from
  a register of the comparator, and both replays of the latency run end
  within 12.38 cycles at all 64 delays. The gatesim check has not been
  rerun on netlists of this RTL and stays in `signoff/pending`.
- The sign-off run of record was not one `make signoff` from a clean
  checkout: run 22 was one for commit ff7bd41, and ECO round 3 was added
  later in the same build, where make ran only that round and the finish
  stage (see the run record).

Not done:

- Cells: 69,097 after synthesis at the lowest setting `ENGINES = 2`, above
  the mission's estimate of about 50,000; no smaller setting exists.

Weaknesses:

- DRT-1231 stops the first route attempt of ECO round 1 on the same two pins
  in every run, and the second attempt, with their nets stripped, routes
  clean. Its cause is not found.
- The clock-tree stage's estimate of clock wires differs from the extraction
  by -25 to +9 ps at single macro pins (`scripts/clock_estimate.tcl`), so
  the skew schedule lands only after the ECO rounds. The next full run should
  hang the macro units on a calibrated estimate, or on global-route
  parasitics.
- `flow/9_eco3.tcl` repeats the clock-arrival procedures of `flow/9_eco.tcl`,
  because a change to that script would have rerun the first two ECO rounds
  of run 22; the next full run should let both source one copy.
- The placement estimate is pessimistic (-25.6 ps at placement against
  +4.5 ps routed before the ECO), so the clock-tree stage's 30 ps setup
  margin is not met and it spends area on it.
- Six mutants survive the draw (27 of 30 and 17 of 20 caught). No port shows
  any of them in functional mode, so each has a formal proof instead of a
  test (`make formal`, in CI). Three of the proofs rest on facts that are not
  proved on the RTL: a bound in time on the stream count, the slot protocol
  as the Murphi model checks it, and `scan_en` at 0, so shift mode is not
  covered for the clock-gate survivor.

The figures above are from run 22 and the runs that `runs/index.rst` lists.
`.ci/run` on a clean checkout of commit 40c34d1, whose code this commit
keeps, with an empty HOME, took 23 minutes 13 seconds with 8 threads beside
a routing run, and passed.

## Building and testing

The tools are those installed on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, `make formal`, the flow through placement without timing weights, `signoff run --early` on the placed database, and the floorplan check |
| `make synth floorplan pdn place` | the front half of the flow, one checkpoint a stage in `build/flow/` |
| `make cts groute route final eco` | the back half, to the hand-off in `build/flow/eco/` after three ECO rounds (repair on global routes and extracted wires twice, then the skew groups' clock cells) |
| `make views` | the hand-off views beside the ECO stage's database: abstract, pin order, netlists, constraints and six timing models |
| `make views-check` | the abstract against the netlist and pin order, and each SS and FF model against the block's own timing |
| `make skew-doc RUN=...` | the clock check at SS and FF, and `doc/skew_schedule.rst` written from it |
| `make checks` | the project's own back-end checks |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/tawny_mxe.toml` and the own checks |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make monitor` | every bench run again with a monitor of the anchor comparator's position at each lookup (outside CI and sign-off, since it reads inside the design) |
| `make formal` | the proofs that the six surviving mutants change no port, and one change that must fail: seven Yosys runs of up to 1 GB each. CI runs them at `-j$(THREADS)`, all at once with 8 threads, so CI takes about as long as the longest proof (5 min 3 s in a `-j3` run that took 8 min 27 s in all; the 8-thread time is not measured) |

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
