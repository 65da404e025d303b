Run 29: skew repair in the ECO rounds, from a clean clone
=========================================================

Run 28 missed the core_clk skew limit at SS (85.5 ps of 80) on 29 history
registers of engine 0. Run 29 is ``make signoff THREADS=12`` in a clean
clone of fae51c2, started at an empty build at 02:41. Its synthesized
netlist and its floorplan, power grid, placement and clock-tree databases
have the md5 sums of run 28's.

Cause
-----

The two late leaf buffers of engine 0's gated tree stand about 40 um west
of their driver ``clkbuf_4_9_0``. On the routed database before the ECO
rounds the driver's net runs over 185 um of wire (120.5 um on M5, 58.1 um on
M4) to its ten loads, whose Steiner span is about 80 um, and the wire to the
two west leaves takes 58.4 and 58.9 ps at SS. The clock-tree stage's
placement estimate put none of these flops among its latest (those were
anchor comparator flops at 290.7 to 293.5 ps), so that stage does not see
the detour. At the clock-tree stage 66
tree nets have a load more than 30 um from its driver, and on the routed
wires only this one left flops more than 60 ps after the earliest.

Fix
---

ECO rounds 1 and 2 now measure the skew of each clock's unscheduled flops on
the extracted wires at SS and FF. Flops later than the earliest by more than
60 ps (20 ps inside the limit) are found, and where the wire from their leaf
buffer's driver to the leaf takes 20 ps or more at SS, those leaves move to
a new buffer of the driver's type beside the driver, on its input net
(2b02d6e, c6ecb1d, fae51c2). The new net takes a copy of the driver net's
guides. Without guides the global-route estimate stopped (``EST-0005``),
and a split made after that estimate stopped the slew repair (``EST-0104``,
inconsistent parasitics state).

Round 1 was first run alone on a copy of run 28's build (run 29t), whose
routed database is the one run 29 reaches:

.. code-block:: text

   ECO: core_clk at ss skew among 10053 unscheduled flops 84.3 ps (232.3 to 316.6), target 60
   ECO: core_clk at ff skew among 10053 unscheduled flops 73.7 ps (151.2 to 224.9), target 60
   ECO: late leaf clkbuf_leaf_123_g_engine[0].u_engine.engine_clk: wire from clkbuf_4_9_0_g_engine[0].u_engine.engine_clk/Y 58.4 ps at SS
   ECO: late leaf clkbuf_leaf_121_g_engine[0].u_engine.engine_clk: wire from clkbuf_4_9_0_g_engine[0].u_engine.engine_clk/Y 58.9 ps at SS
   ECO: 2 late leaves of clkbuf_4_9_0_g_engine\[0\].u_engine.engine_clk moved to 9_eco_skew_split0
   ECO: 118 new, moved or resized cells, 215 nets to route again

The new net routed over 49.5 um, 38.6 um of it on M6, and the driver's own
net fell to 41.3 um. The clock check on round 1's extracted hand-off read:

.. code-block:: text

   PASS ss core_clk skew among 10053 unscheduled flops 58.6 ps (232.5 to 291.0, mean 253.9), limit 80
   PASS ff core_clk skew among 10053 unscheduled flops 59.9 ps (151.4 to 211.3, mean 168.5), limit 80

Run 29 reached the same routed database and round 1 result (equal md5
sums), and its rounds 2 and 3 found nothing more to split:

.. code-block:: text

   ECO: core_clk at ss skew among 10053 unscheduled flops 58.6 ps (232.5 to 291.0), target 60
   ECO: core_clk at ff skew among 10053 unscheduled flops 59.9 ps (151.4 to 211.3), target 60
   ECO: 10 new, moved or resized cells, 18 nets to route again
   ECO: setup pass 4, 1 endpoints under 5.0 ps, 5 cells to SLVT
   ECO: 21 cells on setup paths changed to SLVT

Sign-off failed on the new buffer's name
----------------------------------------

The split buffer and its net were named after the stage
(``9_eco_skew_split0``). The netlist writer leaves such a name unescaped,
and every Yosys read of the hand-off netlist stopped on it:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 7 s
           error run: yosys exited with 1: .../layout/final.v:91534: ERROR: syntax error, unexpected TOK_CONSTVAL
   SIGNOFF FAIL tawny_mxe (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL scan_shift: no endpoint list of the shift-mode hold exceptions (see build/flow/scan_shift/exception_endpoints.log)

The ``record`` failure follows from ``power``, whose figure was not
measured. The own scan shift check failed for the same reason, since it
reads the hand-off netlist. The names now begin with a letter (33843ab).
The hand-off netlist, written again with the two names changed in a
scratch session, reads in Yosys without error, where the original stops at
line 91534. Run 30 is ``make signoff THREADS=12`` from a clean clone of
33843ab.

Results
-------

The checks that do not read the netlist ran on run 29's hand-off. Every one
of them passed, and every own check except the scan shift:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (hand-off)
     - run 28 (fcd5686 at round 3)
     - run 29 (fae51c2)
   * - setup func SS / TT / FF
     - +6.3 / +184.2 / +238.2 ps
     - +6.6 / +185.5 / +236.9 ps
   * - hold func SS / TT / FF
     - +26.0 / +19.6 / +5.8 ps
     - +25.4 / +20.5 / +5.0 ps
   * - setup shift SS / TT / FF
     - +840.8 / +853.7 / +861.3 ps
     - +840.8 / +853.7 / +861.3 ps
   * - hold shift SS / TT / FF
     - +17.2 / +13.9 / +1.7 ps
     - +16.7 / +14.0 / +0.4 ps
   * - worst slew SS / TT / FF (limit 320)
     - 255.4 / 233.6 / 239.0 ps
     - 254.8 / 233.6 / 239.0 ps
   * - core_clk insertion SS / FF (limit 350)
     - 317.9 / 225.9 ps
     - 291.0 / 211.3 ps
   * - core_clk skew among unscheduled flops SS / FF (limit 80)
     - 85.5 (fails) / 74.6 ps
     - 58.7 / 60.0 ps
   * - mem_clk, reg_clk skew SS / FF
     - 24.3 / 24.9, 3.4 / 3.3 ps
     - 24.7 / 25.2, 3.4 / 3.3 ps
   * - skew groups from plan SS / FF: loop registers, staging macros, core macros, return writes
     - 3.9 / 4.4, 3.4 / 3.1, 4.5 / 4.3, 11.1 / 9.4 ps
     - 3.3 / 5.0, 3.7 / 2.9, 4.2 / 4.1, 11.1 / 9.4 ps
   * - port registers from the mean (limit 44.4 ps for core_clk)
     - 40.7 ps
     - 41.0 ps (core_clk at FF)
   * - hold buffers (limit under 10%)
     - 7.68%
     - 7.68% (936.9 of 12,199.1 um2)
   * - SLVT cells (limit 25%)
     - 11.26%
     - 11.24% (10,231 of 91,061)
   * - wire length
     - 704,325 um
     - 704,217 um

Bench (17 of 17), coverage (99.25% of lines, 98.55% of branches), mutants
(27 of 30 and 17 of 20, the same six survivors), DRC, LVS, routing,
electrical, clocks, constrained, exceptions and sdc passed. Power, IR drop,
gatesim on the final netlist, equiv, rtl, structure and crossings did not
run to a result.
