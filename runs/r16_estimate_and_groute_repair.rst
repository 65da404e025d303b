Run 16: wire estimate corrected, repair on global routes
========================================================

Run 12 read setup WNS -5.0 ps at placement, -1.1 ps after the clock tree,
-52.0 ps at global route and -44.4 ps on the extracted wires before the ECO,
which repaired by sizing alone to -22.9 ps at sign-off. Run 16 is one
``make signoff THREADS=12`` in a clean clone of commit e204f28: the match port
and select copies of run 13, the synthesis of run 14 that keeps the RTL's
registers, and the flow changes below.

Cause
-----

On run 12's routed database (``7_route.odb``) the placement estimate read
-1.1 ps where the extracted wires gave -44.4 ps on the same cells. Writing the
estimate as SPEF and comparing it net by net with the extraction gave:

.. list-table::
   :header-rows: 1

   * - Nets by estimated wire capacitance
     - Nets
     - Extracted / estimated C
     - Extracted / estimated R
   * - under 5 fF
     - 70,482
     - 1.04
     - 1.61
   * - 5 to 10 fF
     - 2,399
     - 1.06
     - 1.21
   * - 10 to 25 fF
     - 2,135
     - 1.06 to 1.10
     - 0.87 to 1.07
   * - all
     - 75,042
     - 1.06
     - 1.33

The short nets' resistance is mostly vias, which the platform's per-length
figure leaves out. With the signal wire figures scaled by 1.6 (R) and 1.1
(C), the estimate of the same database read -44.2 ps and TNS -4.02 ns,
against -44.4 ps and -3.50 ns extracted; 1.33 and 1.06 read -25.2 ps, and
2.0 and 1.15 read -88.8 ps.

The worst routed path of run 12 also carried a 123 ps HB4xp67 hold buffer at
the output of engine 0's position register (``hold16282``), in front of its
setup-critical select net. The hold path it was inserted for, into
``restart_position[7]``, had +64.0 ps at FF with the buffer's 43.0 ps on the
extracted wires, so about +21 ps without it. At the clock-tree stage the hold
repair was free to spend all setup slack, since it ran without a setup
margin.

Fix
---

* ``flow/config.tcl``: signal wires at 1.6 times the platform's resistance
  and 1.1 times its capacitance, in placement and both clock-tree sessions.
* Placement: ``repair_timing -setup`` with a 20 ps margin after
  ``repair_design``, so wide selects are buffered by timing while cells can
  still move. Slew and capacitance margins are 20% (10% before).
* Clock tree: hold repair keeps a 10 ps setup margin.
* Global route: ``repair_design`` and ``repair_timing -setup`` (10 ps margin,
  6 passes) and a hold repair (10 ps) on global-route parasitics, then
  detailed placement inside an incremental global route, before detailed
  routing.

Result
------

.. list-table::
   :header-rows: 1

   * - Setup at SS, func (ps)
     - Run 12
     - Run 16
   * - placement (ideal clocks)
     - -5.0 (platform estimate)
     - -25.6 (corrected estimate), TNS -43.8 ps
   * - clock tree, after repair
     - -1.1
     - +10.8 (margin 30 not reached)
   * - global route, before repair
     - -52.0
     - -7.8
   * - global route, after repair
     - not repaired
     - +10.7
   * - routed, sign-off
     - -44.4
     - +4.5

::

    [INFO RSZ-0038] Inserted 45 buffers in 20 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0046] Found 56 endpoints with hold violations.
    [INFO DRT-0199]   Number of violations = 0.
    OPEN  electrical   11 of 13 items passed, 249 s
            fail slew/func/SS: 3 pins over; worst u_return.side[52][1]$_DFFE_PP_/SI 0.343 ns (at most 0.32)
    FAIL  slack        35 of 37 items passed, 250 s
            fail hold/shift/FF: -0.002876 ns (at least 0), cand_data[38] to u_intake.a_offset[38]$_DFFE_PP_/D; 2 of 21684 endpoints miss
    PASS  clocks       16 of 16 items passed, 906 s

The sign-off lines are from ``signoff run signoff/tawny_mxe.toml -D
handoff=final --only slack,electrical,clocks,rtl`` on the routed database
before the ECO. Global routing ended without overflow and the detailed route
with 0 violations. The rtl check passes (its pending row now matches nothing),
as does setup in both modes at SS, TT and FF: func +4.5, +187.5 and +231.3 ps,
shift +818.6, +839.6 and +850.6 ps. Hold in func is +9.6, +8.4 and +1.4 ps.
Slew misses on 3 pins at SS (93 in run 12) and none at FF.

What failed or went unchecked
-----------------------------

* Hold in shift mode at FF misses by 2.9 ps on two paths from ``cand_data``
  into the intake's registers, and hold at SS in shift has +0.1 ps. The ECO
  stage repairs hold on the extracted wires.
* The ECO stage stopped. Its route met a pin without access point
  (DRT-1231), first on ``u_stream.write_data[41]`` SI and then, after that
  net lost its wires, on ``history_after_copy[2][11]`` SI. The recovery's
  third attempt took the wires of every signal net (81,878) and stopped on
  the same pin after 9 minutes, so the pin itself lacks access after the
  ECO's detailed placement, and stripping wires cannot cure it. There is no
  hand-off, and the full sign-off, the own checks on a hand-off and a new
  ``runs/signoff.csv`` were not run.

  ::

      [ERROR DRT-1231] Pin g_engine\[0\].u_engine.history_after_copy\[2\]\[11\]$_DFFE_PP_/SI does not have access point
      Error: 9_eco.tcl, 347 ECO route failed in attempt 3
* The project's clock check on the routed database finds the skew schedule
  off plan before the ECO's trim: other macros 32.7 ps at SS, return writes
  24.5 ps at SS and 21.7 ps at FF (limit 15). Insertion (293.9 / 213.7 ps),
  skew among unscheduled flops (core_clk 58.2 / 60.6 ps, down from 69.3),
  hold buffers (8.09%) and SLVT (7.20%) pass.
* The placement and clock-tree estimate is now pessimistic before routing
  (-25.6 ps at placement, -7.8 at global route, +4.5 routed), so the
  clock-tree stage's setup repair leaves its 30 ps margin unmet.
