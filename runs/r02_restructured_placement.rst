Run 2: placement of the restructured RTL at two engines
=======================================================

The RTL of commit 54d286d (speculative engine advance, local copies of the core
reset, registered slot lookups) went through synthesis, floorplan, power grid,
scan and timing-driven placement at ``ENGINES = 2`` (8 threads, 18 minutes for
placement). It is the first run at the chosen engine count and gives the
outline that the plan fixes at RTL freeze.

::

    cells 67014  logic_cells 60652  buffers 6360  flops 9209  slvt_pct 16.7
    Outline: cells 8961.9 um2, macros 10887.4 um2, core 234.79 x 156.60 um (54.0% utilization)
    setup WNS -285.0 ps, TNS -620654.1 ps at SS, func
    staging read slack 318.9 ps, engine loop slack -31.8 ps
    placed cells 69235 (8286 buffers), cell area 9306.5 um2

Cause
-----

Of the 3,228 endpoints below -45 ps, 2,560 start at an engine's ``position``
or ``stream_shift`` register and end in its operand queues. These registers
select the byte rotators, and each drives about 1,000 mux inputs, so five
levels of buffers come before the first gate. The rest are the core reset's
synchroniser, which still reaches the pending-table macro, the dispatcher and
the intake directly (down to -157 ps). Both halves of the plan's loop now have
room or nearly so: the staging read has 318.9 ps, and the loop into the stream
macro's address pins misses by 31.8 ps.

Fix
---

The rotator selects and the queue advance enable are replicated, one register
for each group of output bytes, and the remaining direct loads of the reset
synchroniser move to the units' local copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (4 engines)
     - Run 2 (2 engines)
   * - synthesized cells
     - 106,207
     - 67,014
   * - placed cells
     - 115,864
     - 69,235
   * - WNS at SS func
     - -729.2 ps
     - -285.0 ps
   * - TNS
     - -4,173.7 ns
     - -620.7 ns
   * - endpoints below -45 ps
     - 8,945
     - 3,228
   * - staging read slack
     - +149.1 ps
     - +318.9 ps
   * - engine loop slack
     - -365.2 ps
     - -31.8 ps

Not checked in this run: clock tree, routing, hold and the shift mode.
