Run 5: placement with separate select and reset copies
======================================================

The RTL of commit 6f20ae4 was placed at ``ENGINES = 2`` with 4 threads in a
build folder of its own. Run 3 had shown that Yosys merges register copies
that load the same data under the same enable, even with ``(* keep *)``, so
the six copies of the stream rotator's coarse select had collapsed into one
register with about 425 loads. Each copy now also loads when it already holds
the new value, which gives it an enable of its own; the core reset
synchroniser gives the FIFO crossing and the register block their own second
stage, and the stream limits of the next step are registered a cycle ahead.

::

    cells 66350  logic_cells 60123  buffers 6225  flops 9579  slvt_pct 14.0
    Outline: cells 9006.6 um2, macros 10887.4 um2, core 235.06 x 156.60 um (54.0% utilization)
    setup WNS -160.9 ps, TNS -149359.4 ps at SS, func
    staging read slack 273.8 ps, engine loop slack 1.2 ps
    placed cells 67551 (7131 buffers), cell area 9242.8 um2

The paths from the coarse select fell from 699 failing endpoints to 54 (worst
-46 ps), and those from ``stream_stopped`` and from the reset synchroniser to
none. The 2,548 endpoints that still miss are led by the engine's window and
length compares (``position >= 240``, ``length_base``) and the backward mask,
which pass through the queue advance enable into 1,535 queue flops (-161 ps),
and by the compare into the state and result registers (-121 ps). The next
change registers the window and length ends a cycle ahead and gives the
advance enable separate copies for each group of queue flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 5
   * - WNS at SS func
     - -216.9 ps
     - -160.9 ps
   * - TNS
     - -175.1 ns
     - -149.4 ns
   * - failing endpoints
     - 3,039
     - 2,548
   * - engine loop slack
     - +40.1 ps
     - +1.2 ps
   * - placed cells
     - 65,294
     - 67,551

The placed WNS misses the -45 ps bar by 116 ps. Not checked in this run: clock
tree, routing, hold and the shift mode.
