Run 6: placement of the RTL with the small-offset fix
=====================================================

The RTL of commit 988699b (run 5's RTL plus the fix for backward passes that
start below stream offset 0) went through the whole front half at
``ENGINES = 2`` with 4 threads, in a build folder of its own. It gives the
figures that the README quotes.

::

    cells 66392  logic_cells 60185  buffers 6205  flops 9586  slvt_pct 15.6
    Outline: cells 9038.5 um2, macros 10887.4 um2, core 235.28 x 156.87 um (54.0% utilization)
    setup WNS -119.3 ps, TNS -85989.5 ps at SS, func
    staging read slack 302.7 ps, engine loop slack 53.0 ps
    placed cells 66990 (6509 buffers), cell area 9226.5 um2

The fix adds two flags and changes no path of the engine loop, so the gain over
run 5 (-160.9 ps) is mostly the spread between synthesis and placement runs,
which the earlier passes put at about 50 ps. Of the 620 endpoints below -45 ps,
the worst come from the engine's ``back_low`` into the stream queue (-119 ps),
its ``state`` into the stream and history queues (237 endpoints, -81 ps), the
history rotator's coarse select into the result registers (-89 ps), and the
synchronised reg reset acknowledge into the stream floors and the dispatcher
(242 endpoints, -71 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - WNS at SS func
     - -160.9 ps
     - -119.3 ps
   * - TNS
     - -149.4 ns
     - -86.0 ns
   * - endpoints below 0
     - 2,548
     - 2,800
   * - endpoints below -45 ps
     - not counted
     - 620
   * - engine loop slack
     - +1.2 ps
     - +53.0 ps
   * - placed cells
     - 67,551
     - 66,990

The placed WNS still misses the -45 ps bar, by 74 ps. Not checked in this run:
clock tree, routing, hold and the shift mode.
