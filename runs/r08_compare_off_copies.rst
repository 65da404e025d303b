Run 8: compare kept out of the advance copies
==============================================

The RTL of commit 9fbd96c was placed at ``ENGINES = 2`` with 4 threads in a
build folder of its own. Run 7 had left its worst paths where the byte compare
fed the enables of the queue advance copies, the result fields and the wait
fields. The engine now loads those copies from limits that are known from
registers, loads the result and wait fields on every step, and registers the
compare outcome before the backward length, the match offset and the result
kind use it. A walk that ends on its compare alone may leave one extra advance
behind, and every register that it moves is loaded again before use. The
request port state now comes from a register, which took the reset fan-out
out of the dispatcher's failed flags and the stage writer's lost-slot flags.

::

    cells 66649  buffers 6203  flops 9930  slvt_pct 11.2
    setup WNS -34.6 ps, TNS -774.7 ps at SS, func
    staging read slack 258.1 ps, engine loop slack 55.4 ps
    placed cells 65328 (4588 buffers), cell area 9154.6 um2

The worst endpoints are now the history entry loads of engine 0, launched from
``position``, one of the loop registers that the skew schedule clocks 50 ps
early. Next come the engine state, from the compare itself, and
``clear_copy`` and ``strm_ready`` from the stream buffer's engine step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - WNS at SS func
     - -69.3 ps
     - -34.6 ps
   * - TNS
     - -3.1 ns
     - -0.77 ns
   * - endpoints below 0
     - 111
     - 39
   * - endpoints below -45 ps
     - 18
     - 0
   * - engine loop slack
     - +48.3 ps
     - +55.4 ps
   * - staging read slack
     - +280.6 ps
     - +258.1 ps
   * - placed cells
     - 65,601
     - 65,328

The placed WNS meets the -45 ps bar. Bench figures did not move
(bench_candidate_cycles 11.25, window-filling 16.43, latency 13.35 of 13.41
core cycles), and the mutant run gave 27 of 30 and 17 of 20. An earlier
version of this change placed at -151.5 ps, with its worst path from a single
stream-select register that had landed far from its loads, so one placement
a version carries some noise. Not checked in this run: clock tree,
routing, hold and the shift mode.
