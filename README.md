# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

Release 1.3 is being laid out again by run 35 (`make signoff THREADS=12` in a
clean clone of 7de1fc5, whose ECO stages ran at 7be2990), because the RTL of
run 34 missed the latency bound at window base 0. Run 35's RTL meets it
(`test=cases` worst 12.56 core cycles against 13.41), and every bench run,
coverage (99.26% of lines, 98.58% of branches), the mutant check (27 of 30,
17 of 20) and the gate-level runs pass in its sign-off. Its hand-off is not
signed off: sign-off read 26 hold endpoints under 0 at FF (worst -11.4 ps,
after ECO round 3's clock moves), and six of its checks (routing rules, IR
drop, clocks, constraints, exceptions, constrained) were stopped by our own
memory guard while another route ran, so they have no result. A fourth ECO
round that repairs hold on every path (`flow/9_eco4.tcl`) was running on a
copy of run 35's build at this commit; its sign-off is the release's. The
figures in the table below are still run 34's unless marked. Each open item
is a row of `signoff/pending`:

- The rate of one candidate per 12 core cycles holds for the uniform mix
  with the stream idle or at 8 bytes a core cycle, and is missed for
  window-filling matches (14.66 to 18.16) and for the uniform mix with a
  stream source that offers a word every cycle (13.48).
- Hold at FF on run 35's hand-off, as above, until round 4 is signed off.
- The return FIFO's write clock pins land 15.2 ps from their plan at SS
  against 15 (own clock check on run 35's hand-off); core_clk skew (62.1 ps
  SS, 61.0 ps FF), mem_clk skew (58.3 and 56.7 ps) and the other groups pass.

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

![Hand-off database of release 1.3 (run 34): macros dark, engine 0 red, engine 1 salmon, anchor comparator yellow, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is run 34's hand-off database, drawn by `scripts/layout_png.py`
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

The release 1.3 column is run 34's hand-off (`build/flow/eco/` after ECO
round 3, clone at 1e72549, whose RTL, bench, flow, constraints and settings
this commit keeps), from the sign-off run and own checks of its `make
signoff`. The release 1.2 column is run 33's ECO 1 hand-off.

| Target | Limit | Release 1.3 (run 34) | Release 1.2 (ECO 1, run 33) |
|---|---|---|---|
| setup, func | no negative slack | SS +6.4, TT +167.1, FF +197.0 ps | SS +6.6, TT +185.5, FF +238.4 ps |
| hold, func | no negative slack | SS +34.2, TT +20.7, FF +10.2 ps | SS +26.1, TT +20.5, FF +5.0 ps |
| setup, shift | no negative slack | SS +3,850.7, TT +4,104.1, FF +4,237.2 ps (the reset pins are held in shift) | SS +840.8, TT +853.7, FF +861.3 ps |
| hold, shift | no negative slack | SS +23.8, TT +20.5, FF +10.2 ps | SS +17.3, TT +13.1, FF +1.3 ps |
| slew | at most 320 ps | none over; worst 253.4 ps at SS, 238.2 at TT, 247.2 at FF | none over; worst 254.8 ps at SS |
| candidate rate, uniform mix, stream at 8 bytes a core cycle (`bench_candidate_cycles`) | at most 12 | 11.71 | 11.70 |
| window-filling rate, stream at 8 bytes a core cycle (`bench_fill_candidate_cycles`) | at most 12 | 16.52, missed | 16.52 (then reported only) |
| rate, uniform mix, stream idle (`candidate_idle_cycles`) | at most 12 | 11.25 | not measured |
| rate, uniform mix, stream offered every cycle (`candidate_full_cycles`) | at most 12 | 14.31, missed | not measured |
| rate, window-filling, stream idle (`fill_idle_cycles`) | at most 12 | 14.62, missed | not measured |
| rate, window-filling, stream offered every cycle (`fill_full_cycles`) | at most 12 | 18.72, missed | not measured |
| latency, no contention | 12 core cycles + 1.25 ns at the ports (13.41 core cycles) | worst 12.41 for anchors of 1 to 191 bytes, replays, the top clamp and after resets; at window base 0 met for anchor addresses 0 to 16 and 64 and above, missed for 17 to 63 with the match ending in lines 4 to 7 (up to 14.39) | worst 12.41; at window base 0 up to 32.25 (not measured then) |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | not measured by sign-off (the cases run fails); on a scratch copy without the failing checks 99.25%, 98.56%, 28 of 30 and 17 of 20 | 99.25%, 98.56%; 28 of 30 and 17 of 20 |
| cells | about 50,000 (ENGINES 2 to 6) | 79,608 after synthesis, 92,102 at hand-off, at ENGINES = 2, the lowest setting | 78,762 after synthesis, 91,062 placed |
| utilization at floorplan, outline | 54% at RTL freeze, 1.5:1 | 53.99% at the freeze's area, 58.1% today, core 236.088 x 157.410 um | the same |
| SLVT share | at most 25% of cells | 9.23% (8,497 of 92,102) | 11.24% |
| core_clk insertion delay | at most 350 ps | SS 319.1 ps, FF 229.1 ps | SS 290.9 ps, FF 211.2 ps |
| skew among unscheduled flops (SS / FF) | at most 80 ps | core_clk 88.5 / 80.2 ps, missed; mem_clk 40.2 / 38.4 ps, reg_clk 3.6 / 3.9 ps | core_clk 58.6 / 59.9 ps, mem_clk 24.7 / 25.2 ps, reg_clk 3.4 / 3.3 ps |
| skew schedule, each group within 15 ps of plan at SS and FF, at most 150 ps | | loop registers (-25 ps) 14.3 / 13.5 ps, staging macros 22.4 / 19.3 ps, missed, other macros 20.7 / 12.7 ps, missed at SS, return writes 9.4 / 9.0 ps | loop registers (-25 ps) 4.0 / 4.6 ps, staging macros 3.7 / 2.9 ps, other macros 4.2 / 4.1 ps, return writes 11.1 / 9.4 ps |
| port registers from the mean arrival | 44.4 ps (5% of the period) | farthest 23.4 ps (mem_clk at SS) | farthest 40.9 ps |
| hold buffers | under 10% of cell area | 7.58% (929.5 of 12,266.9 um2) | 7.68% |
| static IR drop | at most 3% per rail | VDD 2.17% (15.2 mV), VSS 1.80% (12.6 mV) | VDD 2.16%, VSS 1.80% |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | pass, 1,241 free tracks |
| DRC, LVS, routing | clean | pass, router 0 violations | pass |
| scan shift, shift-mode hold exceptions | every chain shifts; every excepted endpoint off the chains | pass, 16 chains, 164 endpoints | pass, 16 chains, 167 endpoints |
| crossings | listed schemes | pass, 13 of 13 | pass, 13 of 13 |
| timing models against the block | within 2 ps at every port | fails at `axi_arvalid` in func mode (up to 264.2 ps); every other port passes | pass at SS and FF in both modes |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`, with the workloads under which the 12-cycle
  rate holds and the figures of those under which it does not), interface
  (`doc/interface.rst`, with the AR channel and the core's ports at a mem
  reset and the hold-off of dropped candidates), the skew schedule with
  achieved offsets (`doc/skew_schedule.rst`, generated from run 34's clock
  check, with two groups outside the tolerance) and the review table
  (`doc/design_review.rst`, with rows P1 to P5).
- Murphi models of the slot protocol (`make model`, unchanged since release
  1.2): the message model gives a mem reset at each point of a slot's last
  beat and holds the comparator lanes (1,123,654 states, no error), and its
  variant that frees a landed slot's lane at the lost-slot pulse fails as it
  must. The Python reference model has no mem reset.
- Faults P1, P2 and P3 of release 1.2: each has a bench check that failed on
  release 1.2's RTL (6356642) and passes on release 1.3's (runs
  `test=age` and `test=reset_mem`), and run 34 lays them out. P4's check
  (`test=cases`, latency at window base 0) failed on run 34's RTL (up to
  14.39 core cycles) and passes on 7de1fc5 (12.56).
- The interface gaps of the review after release 1.2 (STATUS, request queue
  depth, reset closing edges, register reopening, rated frequencies, the
  liveness rule and others) are closed in `doc/interface.rst`.
- The rate's workloads: the bench measures the uniform and window-filling
  mixes with the stream idle, at 8 bytes a core cycle and offered every
  cycle, and `signoff/pending` lists each that misses 12 (see the table).
- CI: `.ci/run` on a clean checkout of 808c9bc with an empty HOME passed in
  23 minutes 17 seconds with 8 threads while run 35's ECO round 1 ran beside
  it (SIGNOFF PARTIAL, 5 passed: lock, design, bench, coverage, mutants;
  formal 8 passed; early sign-off 5 passed; floorplan check 32 passed).
  Later commits change documents, the ECO stages after placement, `runs/`
  and `signoff/pending` only.

Open (rows of `signoff/pending`):

- Latency at window base 0 (P4) is mended in the RTL (592e68b, 7de1fc5) and
  passes in run 35's sign-off; it is closed once a hand-off of that RTL is
  signed off.
- The rate requirement is missed for the window-filling mix at every stream
  load (16.45 at 8 bytes a core cycle, the goal `bench_fill_candidate_cycles`;
  14.66 idle; 18.16 offered every cycle) and for the uniform mix with the
  stream offered every cycle (13.48), bench at 7de1fc5. At `ENGINES = 2` the
  engines and the stream banks set these rates. More engines would raise the
  cell count further above the estimate of about 50,000.
- Hold at FF on run 35's hand-off (26 endpoints, worst -11.4 ps in func
  mode, the same scan input at -11.4 ps in shift mode), repaired by ECO round
  4, whose sign-off had not ended at this commit.
- The return FIFO's write clock pins are 15.2 ps from plan at SS against 15
  on run 35's hand-off. ECO rounds 1 and 2 moved eight mem_clk leaves
  earlier, which moved the mem_clk mean, and round 3's root move was
  predicted at 16.4 ps.
- Views of release 1.3: the views check itself was mended (a16bf13) and
  passes on run 34's hand-off; run 35's views were being written at this
  commit. `doc/integration.rst` still gives release 1.2's insertion delays,
  mean arrivals and port slacks.

Not done:

- Cells: 79,608 after synthesis (run 34) at the lowest setting `ENGINES = 2`,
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
  from plan and input hold at FF under 0 after round 3.
- Our memory guard for run 35 stopped sign-off's own sessions while another
  route ran (15:46), so six checks of run 35's sign-off have no result.

- The bench's latency run at window base 0 takes one mem_clk phase for each
  anchor and end, and 16 random anchors below 128; the full sweep of anchors
  0 to 80 at 16 phases was run only on a copy of the bench outside the
  repository, with the same result.
- A fresh match in CHECK in the cycle of a late update waits one cycle. No
  bench run reaches that case, so a mutant there would survive.
- The short mem reset rounds never see a candidate accepted before the
  core's ports fall end as a read error; all 15 such candidates were read
  after the ports reopened. The long mem reset rounds still require the
  first-cycle candidate to wait, which holds only while the ports close
  within about 7.5 ns.
- Each rate figure comes from one seed, and the candidates of the new phases
  lie 300 to 1200 bytes behind `C` when they are offered, not when they are
  accepted.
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
  edit touched in every run up to run 26 and again in run 34 (its first two
  attempts), and a later attempt routed; in runs 28 to 30 every first
  attempt routed. Its cause is not found.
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

Figures name their runs; `runs/index.rst` lists every run. The bench figures
of release 1.3 are from `signoff run --only design,bench` at 42705d8.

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
| `signoff/` | sign-off configuration and shared settings, the specification's limits, pending items |
| `eco/` | ECO 1 of release 1.2, outside the build and CI: the patch of RTL, bench and formal harness, the derive step, the ECO stage, its make rules and its sign-off configuration; they run at commit 3c61937 |
| `doc/` | plan (specification with floorplan and clocking), interface, review table |
| `runs/` | table of runs, run records and the layout picture |
