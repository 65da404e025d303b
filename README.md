# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

**The design is not signed off.** Run 12, one `make signoff` on a clean
checkout of commit 6185af5, took the frozen RTL through placement, clock
trees, routing, GDS, the ECO stage and the hand-off views, ran the full
`signoff run` in both modes at SS, TT and FF and the project's checks, and
ended in 2 hours 17 minutes with SIGNOFF OPEN: every miss is a row in
`signoff/pending` (setup at SS in func, slew and the rtl check), and the
project's checks pass. Its figures equal those of run 11, which reached the
same hand-off in three invocations while the ECO script was being fixed. See
Status.

![Routed hand-off of run 11: macros dark, engine 0 red, engine 1 salmon, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown, other cells (repair and clock buffers among them) grey](runs/layout.png)

The picture is the hand-off database of run 11, drawn by
`scripts/layout_png.py` (`make picture DB=...`).

## RTL freeze and outline

The RTL is frozen at commit 9fbd96c. A later RTL change needs a reason from a
report, a review or a failing test. Since the freeze:

- ddb084a gives the core reset synchroniser one second stage instead of three
  copies, because the sign-off crossings check found its first stage feeding
  three flip-flops. Run 11 routed it, and the crossings check passes.

The outline is fixed from 54% utilization at 1.5:1. The floorplan stage uses
these figures, and `scripts/check_floorplan.tcl` holds them:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

Figures are from run 11: flow at commit c65a9d3 for every stage up to GDS,
and the ECO script of commit 50ff636 (RTL 9fbd96c with ddb084a). Sign-off
figures come from `signoff run signoff/tawny_mxe.toml` on the ECO stage's
hand-off, the others from the project's checks on the same database. Run 12
(commit 6185af5, the same scripts) repeated every one of them, and its
record check passed against `runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, func, after placement | WNS no worse than -45 ps | -5.0 ps, TNS -7.2 ps | run 11 |
| setup, func, hand-off | no negative slack | **SS -22.9 ps** (33 endpoints, TNS -0.34 ns), TT +83.7 ps, FF +125.9 ps | run 11 sign-off |
| hold, func, hand-off | no negative slack | SS +35.1, TT +22.3, FF +9.5 ps | run 11 sign-off |
| setup, shift, hand-off | no negative slack | SS +827.5, TT +845.0, FF +854.4 ps | run 11 sign-off |
| hold, shift, hand-off | no negative slack | SS +33.8, TT +19.4, FF +9.5 ps | run 11 sign-off |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.25 | run 11 sign-off |
| window-filling rate (own figure) | reported | 16.43 | run 11 sign-off |
| latency, short anchor, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | 13.35 of 13.41 core cycles at the ports | run 11 sign-off |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | run 11 sign-off |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 85.0% | run 11 sign-off |
| placed cells | about 50,000 (ENGINES 2 to 6) | 66,163 after placement, 75,951 at hand-off, at ENGINES = 2, the lowest setting | run 11 |
| utilization at floorplan, outline | 54%, 1.5:1 | 54.1%, core 236.088 x 157.410 um | run 11 |
| SLVT share | at most 25% of cells | 6.95% (5,279 of 75,951) | run 11 |
| core_clk insertion delay | at most 350 ps | SS 298.9 ps, FF 214.7 ps | run 11 |
| skew among unscheduled flops | at most 80 ps | core_clk 69.3 ps SS, 67.2 ps FF; mem_clk 27.6 / 28.3 ps; reg_clk 6.0 / 4.6 ps | run 11 |
| skew schedule, each group within 15 ps at SS and FF, at most 150 ps | | loop registers (-25 ps) within 9.1 / 4.0 ps, staging macros 1.4 / 1.5 ps, other macros 4.4 / 5.1 ps, return writes 5.5 / 5.8 ps | run 11 |
| port registers within 5% of the period of the mean | 44.4 ps | pass (farthest 19.5 ps at FF) | run 11 sign-off |
| hold buffers | under 10% of cell area | 8.25% (859.3 of 10,411.3 um2) | run 11 |
| static IR drop | at most 3% per rail | 2.18% (15.2 mV) | run 11 sign-off |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 11 |
| DRC, LVS, routing | clean | pass (DRC on 77 of 384 windows) | run 11 sign-off |
| slew at most 320 ps | | **93 pins over at SS, 74 at FF**, worst 376.8 ps | run 11 sign-off |
| scan shift | every chain shifts | pass, 16 chains | run 11 |
| crossings | listed schemes | pass, 14 of 14 | run 11 sign-off |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level. The
kit has no antenna rules for the sign-off command, which reports antenna as not
applicable.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`).
- Murphi models of the slot protocol (`make model`), the Python reference
  model and its generated cases.
- Full RTL at `ENGINES = 2`, frozen, and the self-checking bench: all twelve
  runs pass, on the RTL and at gate level on the synthesized and final
  netlists, with coverage and mutants passing.
- `make signoff` runs from a clean checkout to its end (run 12): floorplan,
  power grid, scan (16 chains), clock trees with the skew schedule, routing,
  GDS, the ECO stage on the routed database and the hand-off views.
- Hold passes in both modes at SS, TT and FF. Every skew group lands within
  15 ps of its plan at SS and FF, and every other clock target is met.
- Sign-off passes lock, design, bench, coverage, mutants, gatesim, size,
  structure, equiv, crossings, placement, macros, grid, routing, drc, lvs,
  power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and
  goals on run 11's hand-off.
- `runs/signoff.csv` holds the hand-off's figures, written by
  `signoff run signoff/tawny_mxe.toml --record` after the `make signoff` run.
  That second run passed 25 checks and failed only on the record's own
  pending row, now removed.

Open (each is a row in `signoff/pending`):

- Setup at SS in func misses by 22.9 ps on 33 endpoints. The paths run from
  match_ready and from engine 0's position registers into output-queue
  entry 4 and engine 0's history registers, through select nets of about 72
  loads. The ECO stage repairs by sizing and threshold voltage only, since
  the resizer's rebuffering stops on the routed database (RSZ-0074).
- Slew is over 320 ps on 93 pins at SS, worst 376.8 ps. Most of them are on
  nets that SDFHx1 flops of the AXI master and the return FIFO drive toward
  the register files, and on the 72-load select net. The ECO stage repairs
  slew on global-route parasitics, which showed 11 of these nets, and not
  again on the extracted wires.
- The rtl check finds 3,272 registers that differ from the RTL. The cause is
  synthesis renaming (array widening, state recoding and flop merging);
  a synthesis script that keeps the RTL's flops is tried but not adopted.

Weaknesses, not sign-off misses:

- The router can stop on a pin without access point (DRT-1231) in the ECO
  route. Run 10 met it four times on one scan-enable pin, and its cause is
  not found. The ECO stage now strips that pin's net, and after a second
  stop every signal net, and routes again; run 11 did not meet the error, so
  this recovery has not yet been exercised in a full run.
- The incremental global route after the ECO's repair ends with overflow,
  which the detailed route resolved in run 11 (0 violations).
- core_clk skew among unscheduled flops is 69.3 ps, within the 80 ps limit
  but up from 48.1 ps in run 10.
- The hold check is removed in shift mode on the crossing paths (see the
  plan, Clocks and modes). The reason rests on the scan shift simulation,
  which shifts every chain with all other state unknown, and is not proved
  formally; sign-off notes that these exceptions need the project's proof or
  assertion.
- Seven mutants survive the bench. `make formal` proves for each that no port
  of its module, as the rest of the block uses it, ever differs (see the
  design review, Surviving mutants). One of them shows only after 2^58 stream
  transfers.
- The 8-cycle latency bound holds for anchors of at most 16 bytes only; longer
  anchors add a cycle for every 16 bytes (review case C3).

The figures above are from run 11 and the runs that `runs/index.rst` lists.
`.ci/run` on a clean checkout of commit 6185af5, with an empty HOME, took
12 minutes with 8 threads and passed.

## Building and testing

The tools are those installed on the machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement without timing weights, `signoff run --early` on the placed database, and the floorplan check |
| `make synth floorplan pdn place` | the front half of the flow, one checkpoint a stage in `build/flow/` |
| `make cts groute route final eco` | the back half, to GDS and the hand-off views |
| `make checks` | the project's own back-end checks |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/tawny_mxe.toml` and the own checks |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make formal` | the proofs that the surviving mutants change no port, and one change that must fail (outside CI, about 15 minutes) |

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
