# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

The current hand-off is release 1.3, laid out in full from the RTL by run 35
(`make signoff THREADS=12` in a clean clone of 7de1fc5, its ECO stages at
7be2990) and finished by ECO rounds 4 (a46b9d0) and 5 (0a18631), each in a
copy of that build (`runs/r35_release_1_3_again.rst`). Its sign-off
(`signoff run signoff/tawny_mxe.toml --record`, at 3dd1042) ended SIGNOFF
OPEN, 27 passed, with one item open on a pending row: the window-filling
rate goal. Every other check passes, the latency bound at window base 0
included, and so does every own check (`make checks THREADS=12`). The
release is not tagged, because the rate requirement is missed. The bench
measures seven workloads, each from eight seeds, and each rate figure here
is the worst of the eight. One candidate per 12 core cycles holds for the
uniform mix with the stream idle (11.33), and with the stream at 8 bytes a
core cycle and the candidates in offset order 2048 bytes ahead (11.81). It is
missed for the uniform mix at 8 bytes a core cycle with the candidates at
leads spread from 0 to 2048 bytes (12.15), for the uniform mix with a stream
source that offers a word every cycle (14.22) and for window-filling matches
(14.72 to 18.90). Each miss is a row of `signoff/pending`.

Release 1.3 carries ECO 1's rule in its RTL (a mem reset ends only the lost
slots and frees no comparator lane) and fixes four faults of release 1.2: the
intake's age check for offsets below 64, the AR channel at a mem reset, the
hold-off of candidates that are dropped while the intake waits, and the
engine's use of the comparator's late update for fresh matches, with a
comparator that no longer trails its own window's beats. `doc/design_review.rst`
lists them as rows P1 to P6.

Earlier releases are tagged. Release 1.2 (`v1.2`, 3c61937) is ECO 1 on
release 1.1 and was signed off (SIGNOFF PASS, 30 passed, run 33). Its patch,
derive step, ECO stage, make rules and sign-off configuration stay in `eco/`
outside the build and CI, and they run at commit 3c61937. Release 1.1
(`v1.1`, 33843ab, run 30) was signed off (SIGNOFF PASS, 29 passed). Release
1.0 (`v1.0`, run 22) holds the old anchor rule.

![Hand-off database of release 1.3 (run 35 with ECO round 5): macros dark, engine 0 red, engine 1 salmon, anchor comparator yellow, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is the hand-off database of run 35 with ECO round 5, drawn by `scripts/layout_png.py`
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
- 6356642 takes ECO 1's change into the RTL: the anchor comparator's clear
  is the core reset alone, so a mem reset frees no comparator lane.
- 7a427a1 mends the intake's age check for offsets below 64 and takes every
  drop check from stage A, so a candidate that is dropped leaves the
  hold-off at once (review rows P1 and P3), and gates `axi_arvalid` with the
  `mem_rst_n` pin and the synchroniser's release (P2).
- 9edc167 lets a fresh match take the comparator's late update through the
  engine's lookup registers (P4).
- 592e68b and 7de1fc5 let a beat of the comparator's own window wait one
  cycle for the comparator's read of its staging bank, at most three beats
  between two first lines and never a last line, because a lane that trailed
  its beats by two lines kept the latency at window base 0 one core cycle
  over the bound (P4, P6).

Cells grew after the freeze (79,713 after synthesis in run 35, 69,097 before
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

The results are those of run 35's hand-off (`build/flow/eco/` after ECO
round 5, RTL of 7de1fc5), from its sign-off at 3dd1042, whose bench runs each
rate workload from eight seeds and gives the worst, and from its own checks.
Setup and hold are the worse of sign-off's register and output items.

| Target | Limit | Release 1.3 (run 35, ECO round 5) |
|---|---|---|
| setup, func | no negative slack | SS +5.8, TT +150.9, FF +199.3 ps |
| hold, func | no negative slack | SS +29.5, TT +22.7, FF +10.3 ps |
| setup, shift | no negative slack | SS +3,875.4, TT +4,120.5, FF +4,252.6 ps (the reset pins are held in shift) |
| hold, shift | no negative slack | SS +20.0, TT +17.5, FF +10.1 ps |
| slew | at most 320 ps | none over; worst 268.2 ps at SS, 239.0 at TT, 243.3 at FF |
| candidate rate, uniform mix, stream at 8 bytes a core cycle, candidates in offset order 2048 bytes ahead (`bench_candidate_cycles`) | at most 12 | 11.81 |
| rate, uniform mix, stream at 8 bytes a core cycle, leads spread from 0 to 2048 bytes (`candidate_spread_cycles`) | at most 12 | 12.15, missed |
| rate, uniform mix, stream idle (`candidate_idle_cycles`) | at most 12 | 11.33 |
| rate, uniform mix, stream offered every cycle (`candidate_full_cycles`) | at most 12 | 14.22, missed |
| window-filling rate, stream at 8 bytes a core cycle (`bench_fill_candidate_cycles`) | at most 12 | 16.55, missed |
| rate, window-filling, stream idle (`fill_idle_cycles`) | at most 12 | 14.72, missed |
| rate, window-filling, stream offered every cycle (`fill_full_cycles`) | at most 12 | 18.90, missed |
| latency, no contention | 12 core cycles + 1.25 ns at the ports (13.41 core cycles) | worst 12.56 for anchors of 1 to 191 bytes, replays, the top clamp, after resets and at window base 0 (anchor addresses 0 to 80, every end line) |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 99.26%, 98.58%; 27 of 30 and 17 of 20 |
| cells | about 50,000 (ENGINES 2 to 6) | 79,713 after synthesis, 92,885 at hand-off, at ENGINES = 2, the lowest setting |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 58.1% today, core 236.088 x 157.410 um |
| SLVT share | at most 25% of cells | 9.55% (8,875 of 92,885) |
| core_clk insertion delay | at most 350 ps | SS 284.3 ps, FF 202.5 ps |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 62.1 / 61.0 ps, mem_clk 58.5 / 56.9 ps, reg_clk 4.0 / 4.1 ps |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 7.0 / 6.9 ps, staging macros 2.8 / 7.3 ps, other macros 10.1 / 5.3 ps, return writes 7.8 / 12.8 ps |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 34.8 ps (core_clk at FF) |
| hold buffers | under 10% of cell area | 7.68% (948.4 of 12,341.4 um2) |
| static IR drop | at most 3% per rail | VDD 2.17% (15.2 mV), VSS 1.80% (12.6 mV) |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks |
| DRC, LVS, routing | clean | pass, router 0 violations |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 164 endpoints |
| crossings | listed schemes | pass, 13 of 13 |
| timing models against the block | within 2 ps at every port | pass at SS and FF in both modes (largest difference 0.0 ps); `mem_rst_n` to `axi_arvalid` block 105.2 / model 119.8 ps at SS |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`, with the rate workloads as the bench runs
  them and the cause of the misses at two engines), interface
  (`doc/interface.rst`, with the AR channel and the core's ports at a mem
  reset and the hold-off of dropped candidates), the skew schedule with
  achieved offsets (`doc/skew_schedule.rst`, generated from the clock check
  of run 35 with ECO round 5, every group within its tolerance), the
  integration notes (`doc/integration.rst`, with release 1.3's insertion
  delays, mean arrivals, port slacks and scan chains from
  `scripts/integration_figures.tcl`, `runs/r35_integration_figures.txt`)
  and the review table (`doc/design_review.rst`, with rows
  P1 to P6).
- Murphi models of the slot protocol (`make model`, unchanged since release
  1.2): the message model gives a mem reset at each point of a slot's last
  beat and holds the comparator lanes (1,123,654 states, no error), and its
  variant that frees a landed slot's lane at the lost-slot pulse fails as it
  must. The Python reference model has no mem reset.
- Faults P1 to P4 of release 1.2: each has a bench check that failed on
  the RTL before its fix (P1 to P3 on 6356642, P4's latency at window base 0
  on run 34's RTL, up to 14.39 core cycles) and passes on 7de1fc5 (P4: 12.56
  core cycles against 13.41), and run 35 lays them out. Review row P6 covers
  the mend of P4.
- Sign-off of release 1.3 (run 35 with ECO round 5, at 3dd1042): SIGNOFF
  OPEN, 27 passed, every failure on a pending row (the window-filling goal).
- Own checks of release 1.3 (`make checks THREADS=12` on run 35 with ECO
  round 5): all pass.
- The interface gaps of the review after release 1.2 (STATUS, request queue
  depth, reset closing edges, register reopening, rated frequencies, the
  liveness rule and others) are closed in `doc/interface.rst`.
- The rate's workloads: the bench measures the uniform and window-filling
  mixes with the stream idle, at 8 bytes a core cycle and offered every
  cycle, and the uniform mix at 8 bytes a core cycle with leads spread from
  0 to 2048 bytes, each from eight seeds, and `signoff/pending` lists each
  worst figure that misses 12 (see the table).
- CI: `.ci/run` on a clean checkout of b480a04 with an empty HOME passed in
  26 minutes 10 seconds with 8 threads, beside one bench-only job
  (SIGNOFF PARTIAL, 5 passed: lock, design, bench, coverage, mutants; formal
  8 passed; early sign-off 5 passed; floorplan check 32 passed). The commits
  after it change documents only.

Open (rows of `signoff/pending`):

- The rate requirement of one candidate per 12 core cycles is missed for the
  uniform mix at 8 bytes a core cycle with candidates at leads spread from 0
  to 2048 bytes (12.15), for the uniform mix with the stream offered every
  cycle (14.22), and for the window-filling mix at every stream load (16.55
  at 8 bytes a core cycle, the goal `bench_fill_candidate_cycles`; 14.72
  idle; 18.90 offered every cycle). These are the worst of eight seeds, from
  the sign-off of run 35 with ECO round 5 at 3dd1042. At `ENGINES = 2` the
  engines set these rates. In the spread workload landed slots queue for the
  engines and hold the comparator's four lanes, so the engines walk most
  windows (run 35's record, section Rate over seeds). A trial that takes
  landed slots holding a lane first (outside the RTL) freed the lanes but
  was slower at both leads and let woken slots' floors stop the stream
  port, so no fix is in the RTL.
  More engines would raise the cell count further above the estimate of
  about 50,000.

Not done:

- Cells: 79,713 after synthesis (run 35) at the lowest setting `ENGINES = 2`,
  above the mission's estimate of about 50,000; no smaller setting exists.

Weaknesses:

- Sign-off's mutant 27 (a stuck bit of a comparator lane's line mask at
  allocation) survives. With one or two windows receiving beats its port logs
  equal the design's, and with three or more it only moves when matches
  leave, where the interface sets no bound; the bench's slow-beats phase
  (`test=stalls`) catches a mask that takes every line as received, not this
  mutant.
- The bench's hold-off check for a dropped candidate compares floors
  exactly, not modulo 16 KB as the design does, and allows four cycles where
  the design holds one; for register requests in the first eight edges after
  `reg_rst_n` rises it checks reopening at edge 8, not edge 2; and it
  explains a full request queue only by `axi_arready` low or 32 bursts
  outstanding, not by the AR rate. No run varies the clock ratio or checks
  that `axi_rready` stays high outside resets.
- The comparator's hold of a beat follows its main read's go, so the stream
  buffer's write registers reach the staging and return FIFO macro pins
  through it (review row P6). At run 35's clock-tree stage the worst path from
  the stream write had 49.6 ps of slack at SS; deciding the hold from the
  claim alone would take the stream write off these paths.
- The ECO skew repair predicts a moved leaf driver's arrival from a wire
  delay fitted to the extracted clock nets; in run 35 round 1's mem_clk move
  landed about 14 ps earlier than predicted, and its moves of mem_clk leaves
  (skew 68.3 ps, under the limit of 80 but over the repair's target of 60)
  moved the mem_clk mean, which left the return FIFO's write clocks 15.2 ps
  from plan and input hold at FF under 0 after round 3. Round 5's root move
  was predicted from the placement estimate at 6 ps earlier and landed 18 ps
  earlier; the prediction is printed only, and the clock check judged the
  result.
- Our memory guard for run 35 stopped sign-off's own sessions while ECO
  round 4 routed (15:46), so six checks of the sign-off of run 35 before
  round 4 have no result; the sign-off of the round 4 hand-off ran them all.
- ECO rounds 4 and 5 each ran in a copy of run 35's build from a clean
  clone of their commit (a46b9d0, 0a18631; `make eco`), not in one
  uninterrupted `make signoff`; round 4's sign-off ran with the two hold rows
  taken out of `signoff/pending` by hand, as the commit after it does. In
  round 5's build a first start of `make views-check` at `THREADS=8` began
  synthesis again (the stamps hold `THREADS`) and was stopped within two
  minutes; the synthesis stamp was restored from round 4's build, and no
  stage output had changed.

- The bench's latency run at window base 0 takes one mem_clk phase for each
  anchor and end, and 16 random anchors below 128; the full sweep of anchors
  0 to 80 at 16 phases was run only on a copy of the bench outside the
  repository, with the same result.
- A fresh match in CHECK in the cycle of a late update waits one cycle. No
  bench run is known to reach that case, so a mutant there would survive.
- The short mem reset rounds never see a candidate accepted before the
  core's ports fall end as a read error; all 15 such candidates were read
  after the ports reopened. The long mem reset rounds still require the
  first-cycle candidate to wait, which holds only while the ports close
  within about 7.5 ns.
- The worst of eight seeds is not a bound. With `+seed=2` and `+seed=7`
  (seeds 2001 to 2008 and 7001 to 7008, the same bench run by hand) the
  worst figures were 11.92, 12.16, 11.36 and 15.12 for the uniform mix and
  16.58, 14.75 and 19.75 for the window-filling mix. A repeat can't be run
  alone, since its draws depend on the repeats before it in its run.
- The candidates of the stream-idle and offered-every-cycle phases lie 300
  to 1200 bytes behind `C` when they are offered, not when they are
  accepted, and a spread candidate's offset is drawn against `C` when it is
  offered. The hold-off stops the stream of the spread workload for 0 to
  186 cycles a repeat (sign-off's bench run at 3dd1042), so its stream is
  not at 8 bytes a core cycle throughout.
- ECO 1's mem reset latency phase takes a landing as required only from
  4.81 ns after the last beat, because the interface gives no time at which
  the core ends the lost slots. The pin always falls at one phase of
  mem_clk.
- The held-lane groups reach lane 2 only because lanes are taken lowest
  first, which no port shows, and they catch mutant 27 only while the
  replay's comparison trails its beats.
- No bench run covers a core reset during or right after a mem reset, a
  context read in flight at the lost-slot pulse, or the kept word at a mem
  reset. STATUS counts candidates in the intake's check stages as not live,
  which the interface does not say, and the interface gives no request queue
  depth.
- `axi_arvalid` stays low only for resets of at least two mem_clk cycles
  whose release is in step with mem_clk, as the interface requires. A
  shorter pulse or an asynchronous release can let an AR be taken while the
  master is in reset.
- DRT-1231 stopped the first route attempt of ECO round 1 on pins that no
  edit touched in every run up to run 26 and again in runs 34 and 35 (their
  first two attempts), and a later attempt routed; in runs 28 to 30 every
  first attempt routed. Its cause is not found.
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
- `flow/9_eco3.tcl` and `flow/9_eco5.tcl` repeat the clock-arrival
  procedures of `flow/9_eco.tcl`.
- Detailed routing takes about 34 GB of the machine's 47 GB (run 34's peak
  33.8 GB), so a full run must not have other large jobs beside it.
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

Figures name their runs; `runs/index.rst` lists every run. The figures of
release 1.3 are from the sign-off of run 35 with ECO round 5 (at 3dd1042,
the RTL of 7de1fc5 and the bench of 3dd1042) and from its own checks.

## Building and testing

The tools are those installed on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, `make formal`, the flow through placement without timing weights, `signoff run --early` on the placed database, and the floorplan check |
| `make synth floorplan pdn place` | the front half of the flow, one checkpoint a stage in `build/flow/` |
| `make cts groute route final eco` | the back half, to the hand-off in `build/flow/eco/` after five ECO rounds (repair on global routes and extracted wires twice; the skew groups' clock cells and SLVT flavours on setup paths under 5 ps, judged on extracted wires; hold repair on every path; a macro unit's far root moved next to its pin) |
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
| `signoff/` | sign-off configuration and shared settings, the specification's limits, pending items |
| `eco/` | ECO 1 of release 1.2, outside the build and CI: the patch of RTL, bench and formal harness, the derive step, the ECO stage, its make rules and its sign-off configuration; they run at commit 3c61937 |
| `doc/` | plan (specification with floorplan and clocking), interface, review table |
| `runs/` | table of runs, run records and the layout picture |
