Run 28: the F4 fix from a clean clone, with setup swaps on extracted wires
=========================================================================

Run 27 was stopped with the session during its first ECO round, so the F4
fix (03b771c) had no hand-off. Run 28 is ``make signoff THREADS=12`` in a
clean clone of c4e8b68, whose flow, RTL and bench are those of run 27
(3687de1), started at an empty build at 20:40.

Same stages as run 27
---------------------

The synthesized netlist and the floorplan, placement, clock-tree, routed and
finish databases have the md5 sums of run 27's. The global-route database
differs from run 27's in 34 million bytes from one list onward (2,646
entries against 2,645) while its log and guides are equal, and detailed
routing then gave the same database again. The cause of that difference
was not found.

ECO rounds 1 and 2 left one setup miss
--------------------------------------

Round 1 took 111 cells and routed 205 nets again, at its first attempt this
time (no DRT-1231). Its repair read +7.9 ps on global-route parasitics, but
the extracted wires gave -3.9 ps on the same endpoint as before the round.
Round 2 changed 8 cells and did not touch the path:

.. code-block:: text

   g_engine[0].u_engine.state[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1106.9 1110.8   -3.9 (VIOLATED)

The path runs from a history register of engine 0 through the lookup
compare into the engine's next state, 19 cells, three of them with 7 to
24 ps of wire (``_083501_`` OA211x2 driving 21.3 fF at a 103 ps slew). Both
rounds repair setup on global-route parasitics, on which this path reads
about 12 ps better than on its extracted wires, so neither round saw it
below its 5 ps margin.

Fix
---

ECO round 3 now also judges setup on the extracted wires. Each logic cell
on a path under the 5 ps margin takes its SLVT flavour, in passes until no
path is under it. A flavour has the footprint and pins of the cell, so the
cell keeps its place and wires, and the round's legalization and reroute
count it as unchanged (f4691e0, fcd5686). On the round 2 hand-off four
passes swapped 19 cells and the worst setup slack at SS read +6.3 ps.

The first version made the swaps in the round's edit session, and the hold
repair after them stopped on ``EST-0104`` (inconsistent parasitics state),
also with the parasitics read again (99e3259). The swaps now run in the
first session, before the moved database is written.

The clone's checkout was moved to each of these commits before its round 3
ran again, with ``make signoff THREADS=12``. The commits change no input of
the stages before round 3, whose stamps hold the content of their inputs,
so those stages were not run again. No single ``make signoff`` from a clean
checkout of fcd5686 was run.

Results
-------

``make signoff THREADS=12`` ended with both of its parts failing:
``signoff run`` on the hand-off failed ``record`` alone (28 passed), and the
own checks failed the clock check at SS alone.

.. code-block:: text

   FAIL  record  wire_length_um: 7.0432e+05, recorded as 6.7697e+05 (within 1.35e+04)
   SIGNOFF FAIL tawny_mxe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL ss core_clk skew among 10053 unscheduled flops 85.5 ps (232.4 to 317.9, mean 254.0), limit 80
   PASS ff core_clk skew among 10053 unscheduled flops 74.6 ps (151.3 to 225.9, mean 168.7), limit 80

The record compares with run 26's figures, and the F4 fix adds 1,042 cells,
so 4.0% more wire is expected. ``signoff run signoff/tawny_mxe.toml
--record`` on the same hand-off wrote ``runs/signoff.csv`` from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (hand-off)
     - run 26 (ab4c096)
     - run 28 (fcd5686 at round 3)
   * - setup func SS / TT / FF
     - +10.3 / +180.8 / +230.7 ps
     - +6.3 / +184.2 / +238.2 ps
   * - hold func SS / TT / FF
     - +23.4 / +18.1 / +9.6 ps
     - +26.0 / +19.6 / +5.8 ps
   * - setup shift SS / TT / FF
     - +838.6 / +852.2 / +859.6 ps
     - +840.8 / +853.7 / +861.3 ps
   * - hold shift SS / TT / FF
     - +15.7 / +13.4 / +4.4 ps
     - +17.2 / +13.9 / +1.7 ps
   * - worst slew SS / TT / FF (limit 320)
     - 255.4 / 239.7 / 255.4 ps
     - 255.4 / 233.6 / 239.0 ps
   * - rtl check, registers
     - 10,908 of 10,908
     - 10,989 of 10,989
   * - cells after synthesis, placed
     - 78,213, 90,164
     - 79,255, 91,052
   * - core_clk insertion SS / FF (limit 350)
     - 288.6 / 202.8 ps
     - 317.9 / 225.9 ps
   * - core_clk skew among unscheduled flops SS / FF (limit 80)
     - 72.0 / 64.4 ps
     - 85.5 (fails) / 74.6 ps
   * - mem_clk, reg_clk skew SS / FF
     - 57.2 / 54.8, 2.2 / 2.4 ps
     - 24.3 / 24.9, 3.4 / 3.3 ps
   * - skew groups from plan SS / FF: loop registers, staging macros, core macros, return writes
     - 13.2 / 13.9, 12.5 / 10.7, 11.5 / 10.3, 8.0 / 7.1 ps
     - 3.9 / 4.4, 3.4 / 3.1, 4.5 / 4.3, 11.1 / 9.4 ps
   * - hold buffers (limit under 10%)
     - 7.64%
     - 7.68% (936.8 of 12,195.7 um2)
   * - SLVT cells (limit 25%)
     - 8.28%
     - 11.26% (10,250 of 91,052)
   * - IR drop VDD / VSS (limit 3%)
     - 2.17 / 1.80%
     - 2.16 / 1.80%
   * - power
     - 93.6 mW
     - 93.8 mW
   * - wire length
     - 676,967 um
     - 704,325 um

The rest of sign-off passes: bench 17 of 17, coverage 99.25% of lines and
98.55% of branches, mutants 27 of 30 and 17 of 20, gatesim 24 of 24, equiv,
rtl, structure, crossings 13 of 13, DRC, LVS, routing, IR, power, clocks
(port registers at most 40.7 ps from the mean, limit 44.4), electrical,
sdc, constrained and exceptions. The other own checks pass: shift-mode hold
exceptions (167 endpoints), cells, free M7 tracks (1,241), the scan shift
through 16 chains and the four-state check. The bench's latency run gives
12.41, 12.40, 12.40, 12.40, 12.40 and 12.39 core cycles for anchors of 1,
16, 17, 48, 96 and 191 bytes, 12.38 for both replays, 12.41 and 12.40 at the
top clamp and 12.41 after each core and mem reset, against the bound of
13.41, each at 64 start delays.

The skew miss
-------------

The 29 latest flops at SS, 311.2 to 317.9 ps, are history registers of
engine 0 on two leaf buffers of its gated tree. The next are 137 flops
between 280 and 291 ps. The tree's branch from ``clkbuf_4_9_0`` (10 loads,
64.1 fF) reaches ``clkbuf_leaf_121`` over 64.1 ps of wire at a 196.6 ps
slew:

.. code-block:: text

    10   64.1   53.5   35.4  239.8 ^ clkbuf_4_9_0_g_engine[0].u_engine.engine_clk/Y (BUFx12f_ASAP7_75t_SL)
                196.6   64.1  304.0 ^ clkbuf_leaf_121_g_engine[0].u_engine.engine_clk/A (BUFx12f_ASAP7_75t_SL)
    12   19.6   31.6   34.3  338.2 ^ clkbuf_leaf_121_g_engine[0].u_engine.engine_clk/Y (BUFx12f_ASAP7_75t_SL)

The two late leaves stand about 40 um west of their driver, whose other
seven leaves lie within 20 um to its east, and the net carries 35.3 fF of
wire and a CKINVDCx14 dummy load (5.3 to 7.8 fF) that the tree builder put
beside the driver, 56.7 to 64.2 fF in all (``report_net`` on the hand-off at
SS).

The routed database before the ECO rounds already reads 84.3 ps at SS on
the same flops (316.5 ps latest), so the clock tree stage left it, and its
estimate of clock wires did not show it (the known difference of the
clock-wire estimate). Run 26, of the RTL before the F4 fix, read 72.0 ps.
The same branch also launches the state[0] path above. No fix was tried in
this run. Candidates for the next run are a driver of their own for the two
west leaves, a smaller cluster diameter for the gated trees, or leaving out
the dummy load, each judged at the clock-tree stage on global-route
parasitics.

Not run at this commit
----------------------

- One ``make signoff`` from a clean checkout of fcd5686: the stages up to
  ECO round 2 ran from c4e8b68, and round 3 onward from fcd5686, in one
  build (see Fix).
- A fix of the core_clk skew at SS (above).

Views and records
-----------------

``make views THREADS=12 -j3`` and ``make views-check THREADS=12 -j2`` on the
hand-off pass: abstract against netlist and pin order, 1,240 M7 openings,
and every SS and FF model within 0.0 ps of the block in both modes.
``signoff run signoff/tawny_mxe.toml --record`` on it ended:

.. code-block:: text

   SIGNOFF PASS tawny_mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``doc/skew_schedule.rst`` and ``runs/layout.png`` are written from this
hand-off, and ``runs/r28_integration_figures.txt`` holds the output of
``scripts/integration_figures.tcl`` at SS and FF, from which the
integration notes take their insertion delays and port slacks.
