Run 27: the late update of review case F4, from a clean clone
=============================================================

The bench's latency run gained a lone replay whose match ends in line 7 of
its second window, and run 26's RTL missed the bound on it (30.38 against
13.41 core cycles at all 64 start delays, 3fae963). The comparator stays two
lines behind a replay's beats and updates line 7 in the cycle of the
lookup, which frees the lane and drops the update. 03b771c registers such an
update in the comparator and lets the engine of a replay take it a cycle
later (plan, Engine start). The replay then ends within 12.38 cycles.

Run 27 is ``make signoff THREADS=12`` in a clean clone of 3687de1 (branch
``run27``: run 26's flow and documents with 03b771c merged), started at an
empty build. CI's rehearsal ran beside its synthesis and placement.

Front end
---------

``signoff run --only lock,design,bench,coverage,mutants`` in CI's rehearsal
on 3687de1 passes: 17 of 17 bench items, coverage and mutants (27 of 30 and
17 of 20 on 03b771c, survivors 15, 16, 27, 96, 98 and 107), and ``make
formal`` 8 of 8 (six proofs hold, both must-fail checks fail).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - run 25 / 26 (ab4c096)
     - run 27 (3687de1)
   * - cells after synthesis
     - 78,213
     - 79,255
   * - utilization at floorplan
     - 57.7%
     - 58.1%
   * - placed cells, cell area
     - 79,419, 10,841.4 um2
     - 80,185, 10,947.6 um2
   * - setup WNS / TNS at SS after placement
     - +13.2 ps / 0
     - -7.1 ps / -23.4 ps
   * - staging read, engine loop slack at placement
     - not recorded here
     - +127.6 ps, +23.5 ps

The worst path after placement runs from the stream macro's read data into
the comparator's ``update_differ`` (13 cells, an AO21x1 in SLVT driving
12.6 fF at a 140.9 ps slew before a placement buffer):

.. code-block:: text

   Startpoint: u_stream.ram0.ram
   Endpoint: u_anchor.update_differ[1]$_DFFE_PP_
        ^ _097142_/Y (AO21x1_ASAP7_75t_SL)   12.6 fF  140.9 ps slew  62.1 ps
                             -7.1   slack (VIOLATED)

The fix does not touch that path. Synthesis maps it differently after the
change: timed without wires at SS, the synthesized netlist's worst path
moved from ``update_differ`` (+116.0 ps) to the write-back's window clamp
(+111.4 ps), and placement buffers the stream compare late.

Not run at this commit
----------------------

The clock tree, routing, the ECO rounds and sign-off of run 27 were still
running when this record was committed.
