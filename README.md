# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

**The design is not signed off.** Run 10 took the frozen RTL from a clean
checkout through placement, clock trees, routing and GDS, and the full
`signoff run` judged the routed database in both modes at SS, TT and FF:
SIGNOFF FAIL, with every miss in `signoff/pending`. The ECO stage stopped on a
router error (DRT-1231), so `make signoff` has not yet run to its end. See
Status.

![Routed design of run 10: macros dark, engine 0 red, engine 1 salmon, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown](runs/layout.png)

The picture is the routed database of run 10 (before the ECO), drawn by
`scripts/layout_png.py` (`make picture DB=...`).

## RTL freeze and outline

The RTL is frozen at commit 9fbd96c. A later RTL change needs a reason from a
report, a review or a failing test. Since the freeze:

- ddb084a gives the core reset synchroniser one second stage instead of three
  copies, because the sign-off crossings check found its first stage feeding
  three flip-flops. It has not yet been through routing.

The outline is fixed from 54% utilization at 1.5:1. The floorplan stage uses
these figures, and `scripts/check_floorplan.tcl` holds them:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

Routed figures are from run 10: flow at commit a12e37c (RTL 9fbd96c), with the
ECO script of 4817026 and its later variants, all of which stopped. The routed
database before the ECO was judged by
`signoff run signoff/tawny_mxe.toml -D handoff=final` and by the project's
checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, func, after placement | WNS no worse than -45 ps | -31.7 ps, TNS -0.72 ns | run 10 |
| setup, func, routed | no negative slack | **SS -101.8 ps** (792 endpoints, all behind match_ready), TT +53.0 ps, FF +128.5 ps | run 10 |
| hold, func, routed | no negative slack | SS +8.0, TT +2.7, **FF -3.2 ps** (scan_in to SI, 1 endpoint) | run 10 |
| setup, shift, routed | no negative slack | SS +771.8, TT +806.3, FF +823.1 ps | run 10 |
| hold, shift, routed | no negative slack | **SS -1.2, TT -4.2, FF -8.9 ps** (scan_in to SI, 1 to 3 endpoints); output hold passes | run 10 |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.25 | run 10 sign-off |
| window-filling rate (own figure) | reported | 16.43 | run 10 sign-off |
| latency, short anchor, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | 13.35 of 13.41 core cycles at the ports | run 10 sign-off |
| coverage | 90% lines and branches | pass (99.3% lines, 98.3% branches in run 9) | run 10 sign-off |
| mutants | 26 of 30, 14 of 20 control | pass | run 10 sign-off |
| placed cells | about 50,000 (ENGINES 2 to 6) | 65,519 after placement, 75,523 routed, at ENGINES = 2, the lowest setting | run 10 |
| utilization at floorplan, outline | 54%, 1.5:1 | 54.0%, core 236.088 x 157.410 um | run 10 |
| SLVT share | at most 25% of cells | 7.22% (5,449 of 75,523) | run 10 |
| core_clk insertion delay | at most 350 ps | SS 279.8 ps, FF 197.7 ps | run 10 |
| skew among unscheduled flops | at most 80 ps | core_clk 48.1 ps SS, 48.0 ps FF; mem_clk 46.4 / 51.8 ps; reg_clk 3.2 / 2.6 ps | run 10 |
| skew schedule, each group within 15 ps at SS and FF, at most 150 ps | | loop registers (-25 ps) within 2.1 / 8.0 ps, staging macros 12.5 / 9.8 ps, return writes 9.3 / 7.0 ps; **other macros 21.5 ps SS, 16.8 ps FF** | run 10 |
| port registers within 5% of the period of the mean | 44.4 ps | pass | run 10 sign-off |
| hold buffers | under 10% of cell area | 8.52% (882.9 of 10,357.9 um2) | run 10 |
| static IR drop | at most 3% per rail | 2.17% (15.2 mV) | run 10 sign-off |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 10 |
| DRC, LVS, routing | clean | LVS and routing pass; **DRC: 6 V7.M7.EN.1 at the top edge** | run 10 sign-off |
| scan shift | every chain shifts | pass, 16 chains | run 10 |
| crossings | listed schemes | **12 of 13**: the core reset's first stage feeds three copies (fixed in ddb084a, not yet routed) | run 10 sign-off |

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
- Placement meets the -45 ps bar. Floorplan, power grid, scan (16 chains),
  clock trees with the skew schedule, routing, GDS and hand-off views.
- Static IR drop is 2.17%, after the M7, M8 and M9 straps went to half pitch
  and the register files got their own M5 stripes.
- Port registers stay within the sign-off bound, after the loop registers'
  offset went from -50 to -25 ps.
- Sign-off passes lock, design, bench, coverage, mutants, gatesim, size,
  structure, equiv, placement, macros, grid, routing, lvs, power, corners,
  parasitics, sdc, constrained, exceptions, ir and goals on run 10's routed
  database.

Open (each is a row in `signoff/pending`):

- `make signoff` has not run to its end. Run 10's ECO stage stopped four
  times in detailed routing on DRT-1231, at the same scan-enable pin, in
  variants that stripped its wires, computed pin access again, kept the fill
  in place and left out every buffer-inserting repair. The cause is not
  found.
- Setup at SS in func misses by 101.8 ps on the match_ready paths. The
  shift-mode hold repair of the clock-tree stage cannot see functional setup
  and put a hold buffer on that port; the ECO takes it out (+2.6 ps at the
  placement estimate) but did not finish. Balanced insertion of the three
  trees would remove the reason for that buffer.
- Hold from scan_in to the first SI pins misses by up to 8.9 ps.
- Slew is over the limit on 168 pins, left to the ECO's repair.
- Six V7.M7.EN.1 errors along the top edge, new with the denser grid.
- The crossings fix (ddb084a) is not yet through routing.
- The rtl check finds 3,214 registers that differ from the RTL. The cause is
  synthesis renaming (array widening, state recoding and flop merging);
  a synthesis script that keeps the RTL's flops is tried but not adopted.
- One skew group (other macros) is 21.5 ps from plan at SS.
- Hold buffers take 8.52% of cell area, close to the 10% limit.
- The hold check is removed in shift mode on the crossing paths (see the
  plan, Clocks and modes). The reason rests on the scan shift simulation,
  which shifts every chain with all other state unknown, and is not proved
  formally.
- Six mutants survive. A probe that compared every output on every edge
  across all twelve runs found no difference for any of them, and for each
  one a reason was written down why the specification gives no observable
  effect. None of these reasons is proved formally.
- The 8-cycle latency bound holds for anchors of at most 16 bytes only; longer
  anchors add a cycle for every 16 bytes (review case C3).
- `runs/signoff.csv` is not recorded.

The figures above are from run 10 (commit a12e37c) and the runs that
`runs/index.rst` lists. `.ci/run` on a clean checkout of commit 7b11c06, with
an empty HOME, took 8 minutes with 8 threads and passed.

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
