Run 3: placement with replicated rotator selects
================================================

The RTL of commit 8bc53c4, less its last change (the engines' own copy of the
written count), was placed at ``ENGINES = 2`` with 4 threads in a build folder
of its own. The run checked whether one-hot select registers for the byte
rotators, registered queue-room checks and registered read-address checks
remove the misses that run 2 left in the engines.

::

    setup WNS -216.9 ps, TNS -175054.3 ps at SS, func
    staging read slack 295.4 ps, engine loop slack 40.1 ps
    placed cells 65294 (6399 buffers), cell area 9031.0 um2

Both halves of the plan's loop now pass, the engine loop with 40.1 ps. Of the
3,039 endpoints that still miss, the worst start at the stream rotator's coarse
select, which synthesis merged into the fine stage so that one register drives
about 425 mux inputs (-217 ps). Next come the queue advance enable from
``stream_stopped`` (-170 ps) and paths from the core reset synchroniser through
the combinational ``core_open`` and ``core_fifo_open`` (-134 ps). These are the
next RTL changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS at SS func
     - -285.0 ps
     - -216.9 ps
   * - TNS
     - -620.7 ns
     - -175.1 ns
   * - failing endpoints
     - 3,713
     - 3,039
   * - engine loop slack
     - -31.8 ps
     - +40.1 ps
   * - placed cells
     - 69,235
     - 65,294

Not checked in this run: clock tree, routing, hold and the shift mode.
