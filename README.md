# Tawny-MXE

Tawny-MXE is the match extender slice of a WAN optimization processor. It takes
candidate matches from the anchor block, reads a 256-byte window of the
DRAM-resident cache around each one over an AXI4 read master, compares the
window with the input stream 16 bytes a cycle, backward and then forward, and
sends the extended match to the encoder. It is one flat ASAP7 block,
`tawny_mxe`, with nine SRAM macros, a 1.125 GHz core clock, an 800 MHz memory
clock and a 100 MHz register clock, to be signed off in functional and
scan-shift modes at SS and FF.

**The design is not signed off.** The RTL, the bench and the flow through
placement are in place; placement misses the timing bar, and the back half of
the flow has not yet run to the end on the real design. See Status.

![Placed design of run 7: macros dark, engine 0 red, engine 1 salmon, stream buffer blue, intake light blue, dispatch green, match queue light green, AXI master and return FIFO violet, register block brown](runs/layout.png)

The picture is the placement of run 7 (commit c8f730a), drawn by
`scripts/layout_png.py` (`make picture DB=...`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, func, after placement | WNS no worse than -45 ps | **-69.3 ps**, TNS -3.1 ns | run 7, c8f730a |
| setup and hold, both modes, SS and FF, routed | no negative slack | not run | |
| candidate rate (bench_candidate_cycles) | at most 12 | 11.25 | signoff bench, c8f730a |
| window-filling rate (own figure) | reported | 16.43 | signoff bench, c8f730a |
| latency, short anchor, no contention | 8 core cycles after the staging write (12 cycles + 1.25 ns at the ports) | 13.35 of 13.41 core cycles at the ports | signoff bench, c8f730a |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | signoff coverage, c8f730a |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff mutants, c8f730a |
| placed cells | about 50,000 (ENGINES 2 to 6) | 65,601 at ENGINES = 2, the lowest setting | run 7 |
| utilization at floorplan, outline | 54%, 1.5:1 | 54.1%, core 235.49 x 156.87 um | run 7 |
| SLVT share | at most 25% of cells | 16.6% after synthesis | run 7 |
| core_clk insertion delay | at most 350 ps | not run | |
| skew among unscheduled flops | at most 80 ps | not run | |
| skew schedule, each group within 15 ps at SS and FF, at most 150 ps | | 3 of 4 groups within 15 ps; the other macros' group misses by 64 ps | run 4 (stopped) |
| hold buffers | under 10% of cell area | not run | |
| static IR drop | at most 3% per rail | not run | |
| crossings | listed schemes | pass, 13 of 13 | signoff crossings on run 1's placement |

Figures that rest on the SRAM macros' typical-only views are estimates. Flat
timing across a hierarchy does not apply: the block is one flat level.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`).
- Murphi models of the slot protocol (`make model`), the Python reference
  model and its generated cases.
- Full RTL at `ENGINES = 2`, and the self-checking bench: all twelve runs pass
  on sign-off, with coverage and mutants passing.
- Floorplan, power grid, scan stitching (16 chains) and placement, with the
  floorplan check passing (`scripts/check_floorplan.tcl`) and `signoff run
  --early` passing on the placed database.

Open (each is a row in `signoff/pending`):

- Placed setup slack is -69.3 ps against the -45 ps bar (run 7). The worst
  path runs from an engine's stream rotator select through the compare into
  the registers that enable the operand queues' advance.
- The clock-tree stage stopped in its first run on the real design (run 4),
  so routing, GDS, the hand-off views, the full `signoff run` and the
  project's own back-end checks (clock targets, hold-buffer and SLVT shares
  after the tree, routing layers, scan shift) have not run on it. Those
  scripts were exercised, each passing once and failing once on a planted
  fault, only on a small development design.
- The skew schedule's group of the other macros (stream banks, pending table,
  return-FIFO read clocks) spans the die from one root and misses its plan by
  64 ps.
- The 8-cycle latency bound holds for anchors of at most 16 bytes only; longer
  anchors add a cycle for every 16 bytes (review case C3).
- RTL freeze is not declared.

The figures above are from commit c8f730a and the runs that `runs/index.rst`
lists. `make ci` on a clean checkout of commit c8f730a, with an empty HOME,
took 18 minutes with 8 threads and passed.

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
