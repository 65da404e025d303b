Run 10: second full pass, shift-mode hold and the ECO route
===========================================================

``make signoff THREADS=12`` ran in a clean clone. It was restarted three
times before routing and the ECO stage was run four times, each after a
change that the log had called for. The flow that produced the routed
database is commit a12e37c with the frozen RTL (9fbd96c). The ECO variants
were the ECO script of commits 2afaf19, 4817026 and their successors on main.

Changes carried in from run 9:

- scan_en is buffered at placement (repair with the scan enable free), so the
  routed block has no 532 ns slew on it.
- Setup repair after the clock tree aims at 30 ps of margin and hold repair at
  20 ps, and a second session repairs hold with the shift constraints.
- M7, M8 and M9 straps at half pitch, and the register files get their own M5
  stripes at 2.7 um, from a pdnsim probe that put the drop at the register
  files' own stripes and at the top edge.
- The loop registers' offset goes from -50 to -25 ps, since some of them are
  port registers.
- No antenna check in the route stage (56 minutes on one thread in run 9).

Restarts before routing
-----------------------

Placement first stopped on its constraint check:

::

    Warning: There are 37 unconstrained endpoints.
    Error: 4_place.tcl, 143 check_setup found unconstrained or unclocked points

The tie repair after the freed scan enable had added 37 TIELO cells, and the
timer counted their loads as unconstrained once the case analysis was set
again in the same session. The case analysis now returns after the tie
repair (f0167b6). A probe showed both orders clean in a fresh session.

The first global route then showed -635 ps at SS in func. The shift-mode hold
session had put HB4 chains of up to 640 ps on the D logic of the crossing
registers (``u_return.ret_slot``, ``u_regs.read_data``), which the functional
paths share. The shift constraints now remove the hold check on the crossing
paths (f5b0d73, reason in the plan, Clocks and modes), after which only output
ports missed shift hold before repair.

Routed result
-------------

Detailed routing converged to 0 violations in about 45 minutes on 12 threads.
The full sign-off on the routed database before the ECO
(``signoff run signoff/tawny_mxe.toml -D handoff=final``) gave SIGNOFF FAIL:

::

    fail setup/func/SS: -0.10175 ns (at least 0), match_ready to u_match_out.queue[4][12]$_DFFE_PP_/D; 792 of 21145 endpoints miss, by 37.29 ns in all
    fail hold/shift/FF: -0.008892 ns (at least 0), scan_in[1] to g_engine[0].u_engine.stream[3][41]$_DFFE_PP_/SI; 3 of 21108 endpoints miss
    fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (81.87, 157.06) ...
    fail slew/func/SS: 168 pins over; worst place4804/A 0.5155 ns (at most 0.32)
    fail registers: 3214 of 9125 registers' next states differ from the RTL
    SIGNOFF FAIL tawny_mxe (not signed off): 21 passed; failed: ir, drc, slack, clocks; open: rtl, crossings, electrical, record

ir and clocks failed only because their pending rows had nothing left under
them: the static drop is 2.17% (15.2 mV) and port skew passes. Those rows are
removed.

All 792 setup misses run from match_ready through a 103 ps hold buffer that
the shift-mode hold session put on the port net. In shift mode the input
budget counts from the mean arrival of all scan_clk registers, which sits
below the core tree, so the session saw a hold margin under 20 ps there and
could not see functional setup. Without that buffer the same paths had
+2.6 ps at the placement estimate. The ECO stage now takes such a buffer out.

ECO route
---------

Every ECO attempt stopped in the first router iteration on the same pin:

::

    [ERROR DRT-1231] Pin g_engine\[0\].u_engine.history\[1\]\[135\]$_DFFE_PP_/SE does not have access point

The flop was neither resized nor moved. Pin access was computed again for all
579 cell classes, the fill was put back before the route, and the last attempt
made no buffer insertion at all (45 changed cells, 329 nets), with the same
result. The database keeps one preferred access point for that pin. A probe
on the routed database before the ECO stripped only that flop's SE net
(57 pins), routed it incrementally and met no DRT-1231, so the error comes
from the ECO's cell changes near the flop and not from the net itself. The
cause is not found, and this stage is the first work of the next run.

Project checks on the routed database before the ECO
----------------------------------------------------

::

    PASS ss core_clk insertion delay 279.8 ps, limit 350
    PASS ss core_clk skew among 9006 unscheduled flops 48.1 ps (231.7 to 279.8, mean 253.1), limit 80
    PASS ss loop_registers 36 pins at -26.7 to -22.9 ps from the core_clk mean, plan -25, worst 2.1 from plan, limit 15
    FAIL ss core_macros 7 pins at -21.5 to 6.7 ps from the core_clk mean, plan 0, worst 21.5 from plan, limit 15
    FAIL ff core_macros 7 pins at -16.8 to 10.4 ps from the core_clk mean, plan 0, worst 16.8 from plan, limit 15
    PASS hold buffers 8651, 882.9 um2 of 10357.9 um2 standard-cell area (8.52%), limit under 10%
    PASS SLVT cells 5449 of 75523 (7.22%), limit 25%
    PASS 1241 free M7 tracks (every 3) carry no signal wire
    PASS xcheck: no unknown control output in 1012 samples
    PASS scan_shift: 16 chains

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - setup SS func, routed
     - -75.4 ps
     - -101.8 ps
   * - hold, worst of both modes
     - -169.4 ps (shift)
     - -8.9 ps (shift)
   * - static IR drop
     - 7.83%
     - 2.17%
   * - port skew at SS
     - 49.1 ps
     - pass
   * - scan_en slew
     - 532 ns
     - buffered
   * - hold buffers
     - 2.64%
     - 8.52%
   * - DRC
     - clean
     - 6 V7.M7.EN.1

Not run: the ECO stage to its end, the hand-off sign-off, the project's checks
on a hand-off database, and ``runs/signoff.csv``.
