Run 1: trial placement at four engines
======================================

The first pass of the flow ran the full RTL at ``ENGINES = 4`` through
synthesis, floorplan, power grid, scan replacement and stitching, and
timing-driven placement (8 threads, RTL of commit 5d93784 with the parameter at
4, flow of commit d89f91b). It decided the engine count and started the
RTL timing work.

Synthesis gave far more cells than the plan assumed::

    cells 106207
    logic_cells 95544
    buffers 10661
    flops 12397
    slvt_pct 25.0
    cell_area_um2 12589.9

and placement missed timing by a wide margin::

    setup WNS -729.2 ps, TNS -4173664.4 ps at SS, func
    staging read slack 149.1 ps, engine loop slack -365.2 ps
    placed cells 115864 (19998 buffers), cell area 14565.9 um2

Cause
-----

Each engine came to about 16,300 cells against the 8,000 of the plan, mostly
operand queues (three history lines and four stream words with their capture
muxes). Of the 8,945 endpoints below -45 ps, 6,107 are inside the engines: the
queue capture and shift enables wait for the compare result and fan out to 512
to 768 flops, so the worst path runs from ``position`` through the compare and
its enable trees to ``stream[1][111]`` in 1,562 ps. The others are the
synchronous core reset driven from one flop (about 1,500 endpoints, down to
-393 ps), the return slot lookups in the stage writer and intake (about 500,
-275 ps), engine state into the dispatcher (805, -281 ps) and ``strm_valid``
as the enable of the 128 input flops (182, -339 ps). The engine loop into the
stream macro's address pins has a ripple carry of MAJ cells in the word
increment.

Fix
---

``ENGINES`` is set to 2, the value nearest 50,000 placed cells (synthesis at 2
engines: 66,498 cells, 60,022 of them logic, 9,007 flops, 21.0% SLVT). The RTL
is restructured for timing: queues that advance without waiting for the
compare, a registered copy of each domain reset in every unit, input registers
without enables, and registered slot lookups.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 engines
     - 2 engines
   * - synthesized cells
     - 106,207
     - 66,498
   * - flops
     - 12,397
     - 9,007
   * - placed WNS at SS func
     - -729.2 ps
     - next run

Not checked in this run: clock tree, routing, hold, and the shift mode.
