# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

**The design is not signed off.** Run 9 took the frozen RTL from a clean
checkout through the clock tree, routing and GDS, and the full `signoff run`
judged the routed database in both modes at SS, TT and FF: SIGNOFF FAIL, with
every miss in `signoff/pending`. The ECO stage of that run stopped on a router
error, so `make signoff` has not yet run to its end. See Status.

![Routed design of run 9: macros dark, engine 0 red, engine 1 salmon, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown](runs/layout.png)

The picture is the routed database of run 9 (commit b18b728, before the ECO),
drawn by `scripts/layout_png.py` (`make picture DB=...`).

## RTL freeze and outline

The RTL is frozen at commit 9fbd96c. A later RTL change needs a reason from a
report, a review or a failing test. The outline is fixed from 54% utilization
at 1.5:1 and held by `scripts/check_floorplan.tcl`:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 238.248 | 159.570 | 38,017.2 |
| core | 236.088 | 157.410 | 37,162.6 |

## Targets and results

Routed figures are from run 9 (flow at commit b18b728, RTL 9fbd96c), judged by
`signoff run signoff/tawny_mxe.toml -D handoff=final` on the routed database
before the ECO stage, and by the project's checks on the same database.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, func, after placement | WNS no worse than -45 ps | -34.6 ps, TNS -0.77 ns | run 8, 9fbd96c |
| setup, func, routed | no negative slack | **SS -75.4 ps** (285 endpoints), TT +101.8 ps, FF +171.3 ps | run 9 |
| hold, func, routed | no negative slack | **SS -9.4, TT -10.2, FF -16.2 ps** (scan_in to SI, 2 to 5 endpoints) | run 9 |
| setup, shift, routed | no negative slack | SS +770.2, TT +805.0, FF +822.5 ps | run 9 |
| hold, shift, routed | no negative slack | **SS -169.4, TT -140.3, FF -127.9 ps** (into synchroniser first stages); reg_rdata output hold -71.4 ps | run 9 |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.25 | run 9 sign-off |
| window-filling rate (own figure) | reported | 16.43 | run 9 sign-off |
| latency, short anchor, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | 13.35 of 13.41 core cycles at the ports | run 9 sign-off |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | run 9 sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | run 9 sign-off |
| placed cells | about 50,000 (ENGINES 2 to 6) | 65,328 after placement, 69,048 routed, at ENGINES = 2, the lowest setting | runs 8 and 9 |
| utilization at floorplan, outline | 54%, 1.5:1 | 54.0%, core 236.088 x 157.410 um | run 9 |
| SLVT share | at most 25% of cells | 7.58% (5,231 of 69,048) | run 9 |
| core_clk insertion delay | at most 350 ps | SS 286.7 ps, FF 204.7 ps | run 9 |
| skew among unscheduled flops | at most 80 ps | core_clk 56.6 ps SS, 56.8 ps FF; mem_clk 37.0 / 41.6 ps; reg_clk 2.9 / 2.5 ps | run 9 |
| skew schedule, each group within 15 ps at SS and FF, at most 150 ps | | **loop registers within 2.2 / 14.1 ps; staging macros 17.6 ps at SS; other macros 24.0 / 18.5 ps; return writes 23.7 / 20.0 ps** | run 9 |
| hold buffers | under 10% of cell area | 2.64% (254.9 of 9,644.5 um2) | run 9 |
| static IR drop | at most 3% per rail | **VDD 7.83%, VSS 7.03%** at the return-FIFO register files | run 9 sign-off |
| signals on M1..M7, every third M7 track free | | pass, 1,241 free tracks | run 9 |
| DRC, LVS, antenna, routing | clean | pass (0 violations, 0 opens, 0 shorts) | run 9 sign-off |
| scan shift | every chain shifts | pass, 16 chains | run 9 |
| crossings | listed schemes | **12 of 13**: the core reset's first stage feeds three copies | run 9 sign-off |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level.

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
- Placement meets the -45 ps bar (run 8). Floorplan, power grid, scan (16
  chains), clock trees with the skew schedule, routing, GDS and hand-off
  views (run 9). Sign-off passes lock, design, bench, coverage, mutants,
  size, equiv, placement, macros, grid, routing, antenna, drc, lvs, power,
  corners, parasitics, sdc, constrained and exceptions on run 9's routed
  database.

Open (each is a row in `signoff/pending`):

- `make signoff` has not run to its end: run 9's ECO stage stopped after an
  hour of detailed routing on DRT-1231. Commit 7131ce9 frees the wires of the
  changed cells' neighbours in the row; that stage has not yet finished.
- Setup at SS in func misses by 75.4 ps and the scan_en net is unbuffered
  (slew far over the limit), both left to the ECO stage that did not finish.
- Hold in shift mode into the synchroniser first stages and at reg_rdata, and
  hold from scan_in in func mode.
- The core reset synchroniser's first stage feeds three copies (crossings).
- The rtl check finds 906 registers of the layout's netlist that differ from
  the RTL; cause not found.
- Static IR drop is 7.8% against 3%.
- core_clk port skew at SS is 49.1 ps against 44.4 ps.
- Three skew groups miss their plan by up to 8.7 ps beyond the 15 ps bar.
- Six mutants survive. A probe that compared every output on every edge
  across all twelve runs found no difference for any of them, and for each
  one a reason was written down why the specification gives no observable
  effect (a RAM enable held on, an idle clock gate opened, an offset bit above
  2^62 that intake drops first, a wake branch never reached with its bit set,
  an idle-cycle load and a history select for a distance that never occurs).
  None of these reasons is proved formally.
- The 8-cycle latency bound holds for anchors of at most 16 bytes only; longer
  anchors add a cycle for every 16 bytes (review case C3).
- `runs/signoff.csv` is not recorded.

The figures above are from commit b18b728 and the runs that `runs/index.rst`
lists. `make ci` on a clean checkout of commit a43e102, with an empty HOME,
took 15 minutes with 8 threads and passed.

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
