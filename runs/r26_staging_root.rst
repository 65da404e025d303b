Run 26: ECO round 3 without the staging macro move, and the sign-off record
===========================================================================

Run 25's hand-off passed every sign-off check except ``record``, and the own
clock check put one staging macro 15.2 ps from plan at SS, 0.2 ps over the
allowance. ECO round 3 had moved that macro's unit root halfway toward its
pin:

.. code-block:: text

   Skew group staging_macros unit sched_staging_macros_1: 12.5 ps from plan extracted
     sched_staging_macros_1 moved 50% toward the pin: 7.8 ps from plan predicted (SS -5.0, FF -7.8)
   FAIL ss staging_macros 2 pins at 12.0 to 15.2 ps from the core_clk mean, plan 0, worst 15.2 from plan, limit 15

The move was predicted to take the pin 17.5 ps earlier and made it 2.7 ps
later. The trial judges a moved root by the placement estimate of its two
nets, and that estimate does not follow the routed clock wire into the macro
pin. Resizing the root on the extracted wires does not help either. On the
run 25 hand-off, in a probe outside the flow, BUFx12f, the cell already there, was the best of seven
masters (BUFx10 to BUFx24 in SLVT and LVT) for both staging roots, with
sched_staging_macros_1 between 15.2 and 22.6 ps from plan at SS.

Fix
---

ECO round 3 now moves a macro root only when its unit misses the 15 ps
tolerance, and the loop register trim still starts at 12 ps (4d211a9). The
run is run 25's build at b1736ed, which differs from ab4c096 in that script,
the bench and documents. ``make signoff THREADS=12`` there reran ECO round 3,
the finish stage, sign-off and the own checks; every earlier stage kept its
stamp. Round 3 changed two cells (loop register tree buffers) and routed
four nets again with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (hand-off)
     - run 25
     - run 26
   * - staging macros from plan, SS / FF
     - 12.0 to 15.2 / 7.6 to 13.9 ps
     - 12.0 to 12.5 / 7.5 to 10.7 ps
   * - loop registers, other macros, return writes from plan (SS)
     - 13.2, 11.5, 8.0 ps
     - 13.2, 11.5, 8.0 ps
   * - setup func SS / TT / FF
     - +10.3 / +180.6 / +230.5 ps
     - +10.3 / +180.8 / +230.7 ps
   * - hold func SS / TT / FF
     - +23.0 / +14.4 / +7.5 ps
     - +23.4 / +18.1 / +9.6 ps
   * - hold shift SS / TT / FF
     - +15.0 / +13.5 / +4.5 ps
     - +15.7 / +13.4 / +4.4 ps
   * - own clock check
     - fails at SS (staging macros)
     - passes at SS and FF
   * - sign-off
     - fails ``record`` only
     - fails ``record`` only, then passes with ``--record``

``signoff run signoff/tawny_mxe.toml --record`` on the same hand-off then
wrote the 17 figures of ``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tawny_mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other figures of that run: slew worst 255.4 ps at SS and FF (limit 320),
the rtl check 10,908 of 10,908 register next states equal, 78,213 cells
after synthesis and 90,164 placed, hold buffers 7.64% of cell area, SLVT
8.28% of cells, IR drop 2.17% (VDD) and 1.80% (VSS), power 93.6 mW, DRC,
LVS and routing clean. The own checks all pass: core_clk skew among
unscheduled flops 72.0 / 64.4 ps and insertion 288.6 / 202.8 ps (SS / FF),
167 shift-exception endpoints off the chains, 16 chains shifting, 1,241 free
M7 tracks.

The clean clone
---------------

To show the whole run from an empty build, ``make signoff THREADS=12`` was
started at the same time in a clean clone of b1736ed. Its synthesis netlist
and its clock-tree and global-route databases are byte for byte those of
run 25 (same md5 sums). Detailed routing was then killed by the kernel at
26.1 GB resident, 6 minutes in, while the ``--record`` run (9 GB resident) and
simulation runs stood beside it on the 47 GB machine:

.. code-block:: text

   Out of memory: Killed process 3172 (openroad.bin) total-vm:27696960kB, anon-rss:26132220kB

It was not restarted. A bench case added meanwhile (a lone replay whose
match ends in line 7 of its second window, review case F4) fails on this
RTL, so the RTL must change before the next full run. Detailed routing needs
about 32 GB, so nothing that takes more than 10 GB may run beside it.

Later in the same build, ``make skew-doc RUN="run 26"`` was given without
``THREADS=12``. The stamps hold the thread count, so make redid synthesis,
floorplan, placement, the clock tree and global routing at 8 threads and
was stopped in detailed routing. The hand-off and the ECO rounds' databases
were not touched, ``doc/skew_schedule.rst`` was then written by
``scripts/skew_schedule_rst.py`` from the clock check logs of this run, and
the clean clone keeps the 12-thread databases to global route.

Not run
-------

- One ``make signoff`` from a clean checkout to its end (stopped as above).
- The replay case of F4 was added after this hand-off's sign-off, so the
  bench of this run does not contain it. On the branch head it fails.
