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

The changed anchor rule (review case C3) is implemented on the branch `anchor`
by an anchor comparator in four lanes (run 18), after a first RTL that was not
adopted (run 17).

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
| setup, func | no negative slack | SS +4.5 ps, TT +187.5 ps, FF +231.3 ps | run 16 routed |
| hold, func | no negative slack | SS +9.6, TT +8.4, FF +1.4 ps | run 16 routed |
| setup, shift | no negative slack | SS +818.6, TT +839.6, FF +850.6 ps | run 16 routed |
| hold, shift | no negative slack | SS +0.1, TT +1.3, **FF -2.9 ps** (2 endpoints) | run 16 routed |
| slew at most 320 ps | | **3 pins over at SS** (worst 343.0 ps), none at FF | run 16 routed |
| rtl check | registers match the RTL | pass | run 16 routed |
| setup at SS, func, at placement and global route | | -25.6 ps (corrected estimate), -7.8 ps before and +10.7 ps after repair at global route | run 16 |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.67 | bench, d9844d7 |
| window-filling rate (own figure) | reported | 16.37 | bench, d9844d7 |
| latency, any anchor length, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | met on the branch `anchor`: at 64 start delays each, anchors of 1 to 191 bytes and two at the top clamp within 12.41 of 13.41 core cycles at the ports | bench of branch `anchor-tests` on the RTL of f5a7adf (run 23) |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | CI, 762b36b |
| cells | about 50,000 (ENGINES 2 to 6) | 69,097 after synthesis, 80,504 routed, at ENGINES = 2, the lowest setting | run 16 |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 54.76% today, core 236.088 x 157.410 um | run 16 |
| SLVT share | at most 25% of cells | 7.20% (5,794 of 80,504) | run 16 routed |
| core_clk insertion delay | at most 350 ps | SS 293.9 ps, FF 213.7 ps | run 16 routed |
| skew among unscheduled flops | at most 80 ps | core_clk 58.2 ps SS, 60.6 ps FF; mem_clk 31.5 / 31.6 ps; reg_clk 10.2 / 8.9 ps | run 16 routed |
| skew schedule, each group within 15 ps at SS and FF, at most 150 ps | | loop registers (-25 ps) 14.8 / 14.9 ps, staging macros 14.7 / 9.1 ps, **other macros 32.7** / 12.4 ps, **return writes 24.5 / 21.7 ps** (before the ECO's trim) | run 16 routed |
| port registers within 5% of the period of the mean | 44.4 ps | pass (farthest 17.7 ps, mem_clk at SS) | run 16 routed |
| hold buffers | under 10% of cell area | 8.09% (882.5 of 10,904.5 um2) | run 16 routed |
| static IR drop | at most 3% per rail | 2.18% (15.2 mV) | run 11 sign-off |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 11 |
| DRC, LVS, routing | clean | pass (DRC on 77 of 384 windows); run 16 router 0 violations | run 11 sign-off |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 167 endpoints | run 12 hand-off (run 15) |
| crossings | listed schemes | pass, 14 of 14 | run 11 sign-off |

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
  changed anchor rule is built on the branch `anchor` (commit 56d381c, run
  23): all 17 bench runs pass there, with every anchor length within the
  bound at 64 start delays, candidate cycles 11.70, coverage and mutants
  passing and `make formal` passing, but five mutants survive without a
  proof and no clock tree or route has been run on it (timing-driven
  placement -23.1 ps at SS). Until it is merged and closed, the block meets
  the limits of the specification but not this requirement.
- The sign-off run of record was not one `make signoff` from a clean
  checkout: run 22 was one for commit ff7bd41, and ECO round 3 was added
  later in the same build, where make ran only that round and the finish
  stage (see the run record).

Not done:

- The changed anchor rule (review case C3) on the branch `anchor` (runs 21
  and 23): its bench passes all 17 runs with the latency run at 64 start
  delays, coverage and mutants pass, review cases G1 to G4 are answered, and
  the loop paths at synthesis are above the figures before the change, while
  its quick placements spread by more than 50 ps (engine loop -13.7 and
  -66.0 ps against +19.4 before the change), and a placement with timing
  weights of fd4de3d reads WNS -23.1 ps (the comparator's lane allocation)
  and +28.0 ps on the engine loop (run 23), but it is not merged, five mutants survive without a proof, no
  clock tree or route has been run on it, and the floorplan
  check and the Murphi model have not been run on it. The reference model,
  cases and Murphi models for the new rule are on the branch `model`.
- Run 16's ECO stage stopped with DRT-1231 in each of its three route
  attempts (on `u_stream.write_data[41]` SI, then twice on
  `g_engine[0].u_engine.history_after_copy[2][11]` SI, the last time with
  every signal net unrouted), so the pin itself, not a wire, lacks access.
  There is no hand-off, no full sign-off of run 16 and no new
  `runs/signoff.csv` (the file still holds run 11's figures).
- Release 1.0: not tagged, since the block is not signed off.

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
`.ci/run` on a clean checkout of commit 65c703c, whose code this commit
keeps, with an empty HOME, took 20 minutes 23 seconds with 8 threads beside
an ECO run, and passed.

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
