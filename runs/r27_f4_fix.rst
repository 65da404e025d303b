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
   * - setup WNS at SS after the clock tree, before and after repair
     - -59.9 ps, -10.8 ps
     - -79.3 ps, -1.4 ps (45 endpoints)
   * - setup WNS at SS at global route, before and after repair
     - -20.9 ps, -0.3 ps (13 endpoints)
     - -61.7 ps (70 endpoints), -3.9 ps (2 endpoints)
   * - hold WNS after global-route repair
     - +10.0 ps
     - +10.4 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed routing, violations
     - 0
     - 0
   * - setup / hold WNS at SS on extracted wires (finish stage)
     - +2.7 ps / +26.0 ps
     - -3.9 ps (one endpoint) / +1.0 ps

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

The clock tree put every skew group within 14 ps of its plan on the
estimate (core macros worst, 13.8 ps), and its repair left -1.4 ps on the
engines' ``clear_copy``. At global route the worst endpoint before repair
was ``u_stream.strm_ready`` (-61.7 ps), and after repair two endpoints are
left, the worst engine 0's ``state[0]`` at -3.9 ps. Run 25 routed from
-0.3 ps at global route to +2.7 ps on extracted wires before its ECO rounds,
so this run goes on to detailed routing.

Detailed routing ended with no violation. On the extracted wires the only
setup miss at SS is engine 0's ``state[0]``, which the engine's lookup
outcome feeds:

.. code-block:: text

   g_engine[0].u_engine.state[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1106.4 1110.3   -3.9 (VIOLATED)

ECO round 1 then took 111 new, moved or resized cells and 205 nets to route
again.

Not run at this commit
----------------------

The ECO rounds, sign-off and the own checks of run 27 were still running
when this record was committed, so the F4 fix's layout is not signed off.

The run was then stopped with the session, during ECO round 1, and not
resumed. Run 28 (:doc:`r28_clean_run`) repeats it from a clean clone, with
the same databases up to the finish stage.
