Run 7: window and length limits registered, advance enable per queue group
==========================================================================

The RTL of commit c8f730a was placed at ``ENGINES = 2`` with 4 threads in a
build folder of its own. Runs 5 and 6 had left the worst paths in the engine's
step decision: the window and length compares and the backward mask fed the
queue advance enable, which reached 1,535 queue flops. The engine now computes
the window and length ends a cycle early under both outcomes of the step, and
the advance enable of each of eleven groups of queue flops is the AND of two
registers of its own.

::

    cells 66220  logic_cells 59982  buffers 6236  flops 9708  slvt_pct 16.6
    Outline: cells 9080.8 um2, macros 10887.4 um2, core 235.49 x 156.87 um (54.1% utilization)
    setup WNS -69.3 ps, TNS -3133.0 ps at SS, func
    staging read slack 280.6 ps, engine loop slack 48.3 ps
    placed cells 65601 (5323 buffers), cell area 9144.8 um2

The worst path now runs from the stream rotator's coarse select
(``g_engine[1].u_engine.stream_coarse[1]``) through the compare into one of
the new advance copies (``active_copy[10]``). The next step keeps the compare
out of the copies' next value, so that only the engine state waits for it.
Of the 111 endpoints below 0, the engines' advance copies, result length,
``need_word`` and length registers take most; 15 are the dispatcher's failed
flags.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - WNS at SS func
     - -119.3 ps
     - -69.3 ps
   * - TNS
     - -86.0 ns
     - -3.1 ns
   * - engine loop slack
     - +53.0 ps
     - +48.3 ps
   * - staging read slack
     - +302.7 ps
     - +280.6 ps
   * - endpoints below 0
     - 2,800
     - 111
   * - endpoints below -45 ps
     - 620
     - 18
   * - placed cells
     - 66,990
     - 65,601

The placed WNS misses the -45 ps bar by 24 ps. Not checked in this run: clock
tree, routing, hold and the shift mode.
