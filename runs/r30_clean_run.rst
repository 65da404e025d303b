Run 30: the skew repair with legal names, from a clean clone
=============================================================

Run 29 met the core_clk skew limit with the ECO rounds' skew repair, but
the split buffer's name began with a digit and broke every read of the
hand-off netlist. Run 30 is ``make signoff THREADS=12`` in a clean clone of
33843ab, which renames it, started at an empty build at 06:04 and finished
at 09:01.

Stages
------

The synthesized netlist and every database up to the finish stage have the
md5 sums of runs 28 and 29. ECO round 1 split the same two leaves as in run
29, now onto ``skew_split_9_eco_0``, and changed 118 cells and 215 nets.
Round 2 found no flop beyond the target and changed 10 cells. Round 3's
SLVT step swapped 21 cells in four passes.

The new names appear in the hand-off netlist as written by the flow:

.. code-block:: text

   BUFx12f_ASAP7_75t_SL skew_split_9_eco_0 (.A(\clknet_2_2_0_g_engine[0].u_engine.engine_clk ),

Results
-------

``make signoff THREADS=12`` passed in both parts:

.. code-block:: text

   SIGNOFF PASS tawny_mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS ss core_clk skew among 10053 unscheduled flops 58.7 ps (232.4 to 291.0, mean 253.7), limit 80
   PASS ff core_clk skew among 10053 unscheduled flops 60.0 ps (151.3 to 211.3, mean 168.5), limit 80
   PASS scan_shift: 16 chains, 167 exception endpoints held unknown
   PASS xcheck: no unknown control output in 1012 samples
   PASS own checks

The record check passed against run 28's figures (wire length 704,217 um
against 704,325). Every figure that run 29 measured is the same in run 30,
and the checks that run 29 could not run now pass:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (hand-off)
     - run 28 (fcd5686 at round 3)
     - run 30 (33843ab)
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
   * - rtl check, registers
     - 10,989 of 10,989
     - 10,989 of 10,989
   * - cells after synthesis, placed
     - 79,255, 91,052
     - 79,255, 91,061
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
     - 11.26% (10,250 of 91,052)
     - 11.24% (10,231 of 91,061)
   * - IR drop VDD / VSS (limit 3%)
     - 2.16 / 1.80%
     - 2.16 / 1.80%
   * - power
     - 93.8 mW
     - 93.8 mW
   * - wire length
     - 704,325 um
     - 704,217 um

Bench 17 of 17, coverage 99.25% of lines and 98.55% of branches, mutants
27 of 30 and 17 of 20 (survivors 15, 16, 27, 96, 98 and 107), gatesim 24
of 24, equiv, rtl, structure, crossings 13 of 13, DRC, LVS, routing,
electrical, clocks, constrained, exceptions and sdc pass. The latency run
gives 12.41, 12.40, 12.40, 12.40, 12.40 and 12.39 core cycles for anchors
of 1, 16, 17, 48, 96 and 191 bytes, 12.38 for both replays, 12.41 and
12.40 at the top clamp and 12.41 after each core and mem reset, against the
bound of 13.41.

Hand-off views
--------------

The views were written from the hand-off while the sign-off run was going,
by the recipes of ``make views`` run one by one outside make, because a
second make in the same build rewrites the stage stamps beside the first.
``runs/r30_integration_figures.txt`` holds the output of
``scripts/integration_figures.tcl`` at SS and FF on this hand-off.
The view comparison, also run by its recipes, passes: the abstract against
the netlist and the pin order, 1,240 M7 openings for 1,240 free tracks, and
each SS and FF model within 0.0 ps of the block's own timing at every port
in both modes.

.. code-block:: text

   PASS check_views pins
   PASS func ss setup: 555 ports, block -97.1 to 573.6 ps, largest model difference +0.0 ps at strm_data[122], limit 2.0
   PASS check_views func ss
   PASS check_views func ff
   PASS check_views shift ss
   PASS check_views shift ff

Release
-------

``signoff run signoff/tawny_mxe.toml --release`` on the same hand-off, in
the clean clone, ended ``SIGNOFF PASS tawny_mxe: 29 passed``, and 33843ab
is tagged ``v1.1``.

Not run
-------

- ``signoff run --record`` on this hand-off: ``runs/signoff.csv`` still
  holds run 28's figures, and run 30's record check passed against them.
- ``doc/integration.rst`` keeps run 28's tables. Run 30's figures differ
  from them in the latest core_clk insertion (273.1 against 302.7 ps at SS,
  206.1 against 221.3 ps at FF, in the block and in its models alike) and by
  at most 2.7 ps elsewhere (hold of the scan outputs at FF).
