Run 33: release 1.1 and ECO 1 from a clean clone
================================================

Run 33 is ``make signoff THREADS=12``, which builds and signs off release 1.1
and then builds ECO 1 on its hand-off and signs that off. It started at
13:47 in a clean clone of 65e05ba with an empty build.

At 15:05 the kernel killed its detailed route (``Killed`` in
``7_route.log``, 19 GB and growing), because run 32's second sign-off ran
beside it and the machine's 47 GB did not hold both. We moved the clone to
c89c130 and started ``make signoff THREADS=12`` again in the same build at
15:07. Every stage before the route kept its content stamp, so make went on
from the route stage. At about 17:00, before the ECO part began, we moved the clone
to e73439f. Neither move changed an input of a release stage (the Makefile,
``flow/``, ``constraints/``, ``rtl/`` and ``design.json`` are the same in the
three commits); they changed ``eco/``, the ECO's sign-off configuration,
``runs/signoff.csv`` (the ECO's record rows from run 32) and documents.

Release 1.1
-----------

The synthesized netlist, every stage database up to the route, and the
hand-off database have the md5 sums of run 30, and the hand-off parasitics
differ from run 30's only in their date line. The sign-off and the own checks
repeat run 30's figures:

.. code-block:: text

   SIGNOFF PASS tawny_mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS own checks

Setup, hold, slew, the rtl check, cell counts, clock skew, insertion, the
schedule, hold buffers, SLVT, IR drop and the view figures are those of run
30 (``runs/r30_clean_run.rst``), and the record check passed against run 28's
figures.

ECO 1
-----

The derive step ran at 17:44 (2,897 of 2,897 points proved), the ECO stage
found the same two loads as in run 32 and put ``eco1_tie_high`` in the place
of the same two fillers, and the route attempt passed at its first try (43,
27, 27, 1 and 0 violations, 17 min 8 s, peak 33.2 GB). The finish stage wrote
the hand-off at 18:07. Its database is byte for byte run 32's after the
renaming there, and the DEF shows the same 25 changed nets.

The synthesis of the patched RTL (for the equivalence check) ran at 17:53 in a
second ``make build/eco1/flow/1_synth.v THREADS=12`` in the same build, while
the first make was routing the ECO, to save its four minutes after the route.
When the first make reached it, the stage's content stamp was unchanged and
it used the result. It has 78,762 cells, as in run 32.

.. code-block:: text

   ECO: _142948_/A (NAND2x1_ASAP7_75t_R) reads u_anchor.mem_lost, held at 1
   ECO: _104920_/A (AND2x2_ASAP7_75t_SL) reads u_anchor.mem_lost, held at 1
   ECO: eco1_tie_high (TIEHIx1_ASAP7_75t_L) at 89424 107730 in the place of 2 fillers
   SIGNOFF PASS tawny_mxe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own checks of eco1
   formal: 8 passed, 0 failed

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree. The goals passed: 1 cell added (at most 1), 0
removed (0), 0 moved (0), 25 nets rerouted (30). The record check passed
against run 32's rows. The mutant check caught 28 of 30 and 17 of 20: number
27 is now caught by the held-lane replays of ``test=stalls``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (runs 30 and 33)
     - ECO 1 (run 33)
   * - setup func SS / TT / FF
     - +6.6 / +185.5 / +236.9 ps
     - +6.6 / +185.5 / +238.4 ps
   * - hold func SS / TT / FF
     - +25.4 / +20.5 / +5.0 ps
     - +26.1 / +20.5 / +5.0 ps
   * - setup shift SS / TT / FF
     - +840.8 / +853.7 / +861.3 ps
     - +840.8 / +853.7 / +861.3 ps
   * - hold shift SS / TT / FF
     - +16.7 / +14.0 / +0.4 ps
     - +17.3 / +13.1 / +1.3 ps
   * - worst slew SS / TT / FF (limit 320)
     - 254.8 / 233.6 / 239.0 ps
     - 254.8 / 233.6 / 239.0 ps
   * - rtl check
     - 10,989 of 10,989 next states
     - 10,989 of 10,989 next states, against the patched RTL
   * - core_clk insertion SS / FF (limit 350)
     - 291.0 / 211.3 ps
     - 290.9 / 211.2 ps
   * - skew among unscheduled flops SS / FF: core_clk, mem_clk, reg_clk
     - 58.7 / 60.0, 24.7 / 25.2, 3.4 / 3.3 ps
     - 58.6 / 59.9, 24.7 / 25.2, 3.4 / 3.3 ps
   * - schedule groups, worst from plan SS / FF: loop registers, staging macros, core macros, return writes
     - 3.3 / 5.0, 3.7 / 2.9, 4.2 / 4.1, 11.1 / 9.4 ps
     - 4.0 / 4.6, 3.7 / 2.9, 4.2 / 4.1, 11.1 / 9.4 ps
   * - port registers, farthest from the mean (limit 44.4)
     - 41.0 ps
     - 40.9 ps (core_clk at FF)
   * - hold buffers, SLVT
     - 7.68%, 11.24% (10,231 of 91,061)
     - 7.68% (936.9 of 12,199.2 um2), 11.24% (10,231 of 91,062)
   * - IR drop VDD / VSS, power
     - 2.16 / 1.80%, 93.8 mW
     - 2.16 / 1.80%, 93.8 mW
   * - free M7 tracks, scan chains
     - 1,241, 16 chains
     - 1,241, 16 chains, 167 exception endpoints
   * - coverage, mutants
     - 99.25 / 98.55%, 27 of 30 and 17 of 20
     - 99.25 / 98.56%, 28 of 30 and 17 of 20

Views
-----

The ECO's views were built beside its sign-off by the release's view rules on
the ECO folder. The first ``make views-check`` on them was stopped at 18:37 by
our memory guard, with two sign-off runs beside it, after its shift-mode block
timing had finished. The second run, started at 18:49, passes:

.. code-block:: text

   PASS check_views pins
   PASS func ss setup: 555 ports, block -96.9 to 573.6 ps, largest model difference +0.0 ps at strm_data[26], limit 2.0
   PASS check_views func ss
   PASS check_views func ff
   PASS check_views shift ss
   PASS check_views shift ff
 ``scripts/compare_views.py``
compared them with release 1.1's views of run 30 (run 33's release database is
the same file, so its views were not built again). Pins, shapes and pin order
are equal, every port and arc is in both, and the largest difference of any
arc is 0.81 ps (``runs/r33_compare_views.txt``):

.. list-table::
   :header-rows: 1

   * - Port group
     - Largest difference (ps), func SS / FF
     - Where
   * - clocks
     - -0.77 / -0.81
     - ``core_clk`` minimum clock tree path
   * - ``cand_*``
     - +0.36 / +0.30
     - ``cand_valid`` setup
   * - ``strm_*``
     - -0.11 / -0.09
     - ``strm_valid`` hold
   * - ``match_*``
     - +0.12 / -0.09
     - ``match_data[80]`` early clock-to-output, ``match_ready`` hold
   * - ``axi_*``, ``reg_*``
     - 0.00 / 0.00
     -
   * - ``scan_*``
     - -0.17 / -0.09
     - ``scan_in`` hold
   * - resets
     - +0.10 / +0.08
     - ``core_rst_n`` setup

In shift mode the clock tree paths move by 0.11 ps at most, and the other
groups as in func mode.

Release and record
------------------

After the ``make signoff``, ``signoff run signoff/tawny_mxe_eco1.toml
--release`` on the same hand-off (clone at e73439f) ended ``SIGNOFF PASS
tawny_mxe_eco1: 30 passed``. ``--release`` refuses ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so a run of its own, ``--only bench,size,placement,routing,power,slack,
exceptions,constrained --record``, wrote the ECO's 17 figures, which equal
run 32's, so ``runs/signoff.csv`` did not change.
A run of the same kind for ``tawny_mxe`` wrote release 1.1's figures from
run 33, which moved five rows of run 28's record (setup and hold slack, wire
length, power and cell area) by less than the record check's bounds.
