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
pass after landing starts there. Its RTL is that of run 26 with the fix of
review case F4 (03b771c). On it the bench, coverage and mutant checks of
sign-off and `make formal` pass, and every anchor length, both replays and
the bench's first candidate after each core and mem reset meet the latency
bound.

This commit is not signed off, because its layout has not passed sign-off
yet. Run 26's hand-off, of the same rule without the F4 fix (RTL ab4c096,
flow b1736ed), passes: `signoff run signoff/tawny_mxe.toml --record` gave
SIGNOFF PASS on it, and the project's own checks pass. Setup and hold are
met in both modes at SS, TT and FF (worst setup +10.3 ps at SS in func, worst
hold +4.4 ps at FF in shift), no pin is over the slew limit, and every skew
group lands within 15 ps of its plan. A bench case added after that run
showed F4 on that RTL, so run 26 is not this commit's sign-off. It was not
one `make signoff` from a clean checkout either: the build is run 25's,
where make reran ECO round 3 and the stages after it.

Release 1.0 (tag `v1.0`, run 22) is the last release. It holds the old
anchor rule, under which C3 was open.

![Hand-off database of run 26: macros dark, engine 0 red, engine 1 salmon, anchor comparator yellow, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is run 26's hand-off database, drawn by `scripts/layout_png.py`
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

Cells grew after the freeze (78,213 after synthesis in run 26, 69,097 before
the anchor comparator), so the floorplan reads 57.7% today inside the frozen
outline; the floorplan check judges the 54% at the freeze's area and reports
today's figure.

The outline is fixed from 54% utilization at 1.5:1. The floorplan stage uses
these figures, and `scripts/check_floorplan.tcl` holds them:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

The figures below are run 26's hand-off (`build/flow/eco/` after ECO round
3, RTL ab4c096, flow b1736ed), from `signoff run signoff/tawny_mxe.toml
--record` on it and the project's own checks, unless the row names another
run. The RTL of that run lacks the fix of review case F4, and its bench
lacks the replay case that shows F4.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, func | no negative slack | SS +10.3, TT +180.8, FF +230.7 ps | run 26 |
| hold, func | no negative slack | SS +23.4, TT +18.1, FF +9.6 ps | run 26 |
| setup, shift | no negative slack | SS +838.6, TT +852.2, FF +859.6 ps | run 26 |
| hold, shift | no negative slack | SS +15.7, TT +13.4, FF +4.4 ps | run 26 |
| slew | at most 320 ps | none over; worst 255.4 ps at SS and FF, 239.7 ps at TT | run 26 |
| rtl check | registers match the RTL | pass, 10,908 of 10,908 next states, 201 outputs, 1,653 macro inputs | run 26 |
| setup at SS, func, before routing | | +13.2 ps at placement, -0.3 ps after repair at global route, +2.7 ps routed | run 25 (same database) |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.70 | run 26 |
| window-filling rate (own figure) | reported | 16.52 | run 26 |
| latency, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports, 13.41 core cycles) | worst 12.41 for anchors of 1, 16, 17, 48, 96 and 191 bytes (12.41, 12.40, 12.40, 12.40, 12.40, 12.39), a replay whose match ends in line 6 of its second window (12.38) and two anchors at the top clamp, each at 64 start delays, and 12.41 after core and mem resets; a replay whose match ends in line 7 of its second window, added after run 26, missed it on run 26's RTL (30.38, review case F4) and takes 12.38 with the fix | run 26; F4 on 3fae963 and 03b771c |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | lines 99.24%, branches 98.53%; 26 of 30 and 16 of 20 (run 26); with the F4 fix 99.25%, 98.56%; 27 of 30 and 17 of 20 | run 26; 03b771c |
| cells | about 50,000 (ENGINES 2 to 6) | 78,213 after synthesis, 90,164 placed, at ENGINES = 2, the lowest setting | run 26 |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 57.7% today, core 236.088 x 157.410 um | run 26 |
| SLVT share | at most 25% of cells | 8.28% (7,466 of 90,164) | run 26 |
| core_clk insertion delay | at most 350 ps | SS 288.6 ps, FF 202.8 ps | run 26 |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 72.0 / 64.4 ps, mem_clk 57.2 / 54.8 ps, reg_clk 2.2 / 2.4 ps | run 26 |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 13.2 / 13.9 ps, staging macros 12.5 / 10.7 ps, other macros 11.5 / 10.3 ps, return writes 8.0 / 7.1 ps | run 26 |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 42.3 ps (mem_clk at SS) | run 26 |
| hold buffers | under 10% of cell area | 7.64% (922.5 of 12,071.5 um2) | run 26 |
| static IR drop | at most 3% per rail | VDD 2.17% (15.2 mV), VSS 1.80% (12.6 mV) | run 26 |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 26 |
| DRC, LVS, routing | clean | pass (DRC on 77 of 384 windows), router 0 violations | run 26 |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 167 endpoints | run 26 |
| crossings | listed schemes | pass, 13 of 13 | run 26 |
| timing models against the block | within 2 ps at every port | pass at SS and FF in both modes, largest difference printed as 0.0 ps; abstract, pin order and M7 openings pass | run 26 |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the skew
  schedule with achieved offsets (`doc/skew_schedule.rst`, generated from run
  26's hand-off) and the review table (`doc/design_review.rst`). The
  integration notes (`doc/integration.rst`) still give run 22's figures, of
  the RTL before the anchor comparator.
- Murphi models of the slot protocol (`make model`), the Python reference
  model and its generated cases, for the changed anchor rule.
- Full RTL at `ENGINES = 2` with the changed anchor rule, and the
  self-checking bench.
- On run 26's hand-off: setup, hold, slew and capacitance in both modes at
  SS, TT and FF, the rtl check and every other sign-off check (SIGNOFF PASS
  with `--record`), and the project's own checks: the clock check (skew,
  insertion and the skew schedule), the cell check, free M7 tracks, the
  shift-mode hold exceptions, the scan shift through all 16 chains and the
  four-state check.
- Bench, coverage, mutants and `make formal` on this commit's RTL: 17 of 17
  bench items, 99.25% of lines and 98.56% of branches, 27 of 30 and 17 of
  20 mutants caught (survivors 15, 16, 96, 98 and 107 proved by `make
  formal`, and 27 without test or proof), on 03b771c.
- In run 26's draw, mutant 0 is caught by the `held lanes` phase of
  `test=stalls`, and mutant 113 is shown by `make formal` to reach the
  comparator's ports (`check_anchor_load_after_clear` fails as it must);
  the review table gives why no block port result or bound shows it.

Open:

- Sign-off of this commit's RTL. It is run 26's RTL with the fix of review
  case F4 (03b771c): a lone replay whose match ends in line 7 of its second
  window took up to 30.38 core cycles from its last R beat to `match_valid`
  against the bound of 13.41, because the comparator updated line 7 in the
  cycle of the lookup, which frees the lane. The comparator now registers
  such an update and the engine of a replay takes it a cycle later, and both
  replays of the latency run end within 12.38 cycles at all 64 start delays.
  The fix adds registers and a path from the comparator to both engines'
  lookup result, timed so far only on the synthesized netlist without wires
  at SS (+406.5 ps into the new registers, the engines' result registers
  4 ps worse), and 1,042 cells after synthesis. Run 27, one `make signoff
  THREADS=12` from a clean clone of 3687de1, whose RTL and flow this commit
  keeps, was still running when this commit was made. It read -7.1 ps at
  SS after placement (run 25: +13.2), -1.4 ps after the clock tree's repair
  (run 25: -10.8) and -3.9 ps on two endpoints after repair at global route
  (run 25: -0.3), with no overflow. Detailed routing ended with no
  violation, and on extracted wires setup reads -3.9 ps on one endpoint
  (engine 0's `state[0]`) and hold +1.0 ps at SS (run 25: +2.7 and
  +26.0 ps) before the ECO rounds, which were running
  (`runs/r27_f4_fix.rst`).
- A lone window whose mem reset pin falls 0.40 ns after its last R beat
  still lands, but the lost-slot pulse frees its comparator lane before the
  lookup, and `match_valid` comes 15.58 to 27.15 core cycles after the last
  beat (24 rounds, in a probe outside the repository, against 13.41). The
  interface does not say whether a mem reset counts as contention. No bench
  run covers it (review table, surviving mutants).
- Mutant 27 of run 26's draw (lane 2's line 7 mask) survives the mutant
  check, as does the same change in this commit's draw. `make monitor`
  catches it outside sign-off, since it reads inside the design.
- No one `make signoff` from a clean checkout has run to its end for the
  changed anchor rule (run 26 record).

Not done:

- Cells: 78,213 after synthesis at the lowest setting `ENGINES = 2`, above
  the mission's estimate of about 50,000; no smaller setting exists.

Weaknesses:

- DRT-1231 stops the first route attempt of ECO round 1 on two pins that no
  edit touched, in every run, and a later attempt routes clean. Its cause
  is not found.
- The clock-tree stage's estimate of clock wires differs from the extraction
  by -25 to +9 ps at single macro pins (`scripts/clock_estimate.tcl`), and
  the estimate of a moved macro root was 20 ps off in run 25, so the skew
  schedule lands only after the ECO rounds, and ECO round 3 now moves a root
  only for a unit outside the tolerance.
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

The figures above are from run 26 and the runs that `runs/index.rst` lists.
`.ci/run` on a clean checkout of commit 3687de1, whose code this commit
keeps, with an empty HOME, took 22 minutes 7 seconds with 8 threads beside
run 27's synthesis and placement, and passed.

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
