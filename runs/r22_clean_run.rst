Run 22: the whole flow again from a clean checkout, and a third ECO round
========================================================================

Run 20's sign-off was lost with the machine that held its build. Run 22 is one
``make signoff THREADS=12`` in a clean clone of commit ff7bd41, which holds the
flow of run 16 and the two ECO rounds of run 20. It started at 23:05 and
reached the hand-off at 01:50 (synthesis to placement about 23 minutes, clock
trees 17, global route and repair 10, detailed route 30, the two ECO rounds
76), and sign-off and the own checks ended at 02:10.

Every stage gave run 16's and run 20's figures again: -25.6 ps at placement,
0 router violations, +4.5 ps at the finish stage, 86 cells and 144 nets in
ECO round 1 with the same DRT-1231 stop on the same two pins in its first
route attempt, and 11 cells and 21 nets in round 2, routed in one attempt.

Sign-off of the round-2 hand-off
--------------------------------

::

    FAIL  electrical   13 of 14 items passed, 208 s
            fail pending/*: nothing fails under the pending row tawny_mxe:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 214 s
            fail pending/hold/shift/FF: nothing fails under the pending row tawny_mxe:slack:hold/shift/FF: remove the row
    FAIL  record       14 of 19 items passed, 0 s
            fail cell_area_um2: 10912, recorded as 10411 (within 208)
    SIGNOFF FAIL tawny_mxe (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, slew, capacitance, DRC, LVS, IR, equivalence and bench item
passed. The slack and electrical checks failed only on their pending rows,
which named misses of run 16 that no longer fail, and the record check
because ``runs/signoff.csv`` still held run 11's figures. Both rows are
removed and the record is written from this run (see below).

The project's checks passed except the clock check. Two skew groups missed
their plan by more than 15 ps::

    FAIL ss loop_registers 38 pins at -16.9 to -9.9 ps from the core_clk mean, plan -25, worst 15.1 from plan, limit 15
    FAIL ss return_writes 4 pins at 6.4 to 25.8 ps from the mem_clk mean, plan 0, worst 25.8 from plan, limit 15
    FAIL ff return_writes 4 pins at -2.6 to 22.8 ps from the mem_clk mean, plan 0, worst 22.8 from plan, limit 15

Cause of the schedule misses
----------------------------

``scripts/clock_estimate.tcl`` compares the clock-tree stage's estimate with
the extraction on the routed database before the ECO. The flop means moved by
-9.0 ps (core_clk) and +7.8 ps (mem_clk), and each macro pin by -24.8 to
+9.1 ps against its mean, so the estimate's error differs from net to net::

    INFO pin return_writes u_return.ram2.u_macro/wclk: estimate 149.6 ps (+15.4 from mean), extracted 166.5 ps (+24.5 from mean), offset moved by +9.1 ps
    INFO pin core_macros u_return.ram0.u_macro/rclk: estimate 258.9 ps (-9.5 from mean), extracted 226.7 ps (-32.7 from mean), offset moved by -23.2 ps

The write clocks of ``u_return.ram1`` and ``ram2`` hang from the same tap, and
their roots stand next to its driver at x = 88.1 um, 30 and 47 um from the
macro pins. On ``ram2`` the root drives 29.5 fF and the pin sees 37.4 ps of
wire at SS with an 86.8 ps slew. The first two ECO rounds only resize the
roots, which cannot take out wire delay, and the loop registers stayed
0.1 ps outside the allowance after both trims.

Third ECO round
---------------

``flow/9_eco3.tcl`` runs on the second round's hand-off, which now goes to
``build/flow/eco2/``. A macro unit more than 12 ps from its plan has its root
moved toward the macro pin, so that the tap drives the long wire into the
root's small input. Extracted parasitics do not follow a moved cell, so each
trial is judged by the change of the placement estimate over every net,
added to the extracted offset. A register group has the buffers of its own
tree resized while it comes nearer its plan. Hold repair with the 5 ps setup
margin follows, and the route attempts are those of the first two rounds.

In run 22 the round-2 hand-off was copied to ``eco2/`` with the finish
stage's stamp, instead of running the finish stage again into that folder,
and make then ran only round 3 and the finish stage (``make eco
THREADS=12`` in the same build). The round took five tries:

* The first judged every trial on the extracted wires, which do not follow
  the moved root, and read the same offset at every trial. It was stopped.
* The second and third stopped in hold repair with EST-0104, once the
  session had used the placement estimate. The repair now runs in a session
  of its own on the moved database.
* The fourth routed clean in one attempt and passed the clock check (return
  writes 9.1 / 4.7 ps, loop registers 10.4 / 11.8 ps at SS / FF), but its
  hold repair, with its 10 ps margin, had put delay cells on ``cand_data``
  again, and sign-off read setup at SS of -16.3 ps::

      fail setup/func/SS: -0.016284 ns (at least 0), cand_data[60] to u_intake.a_page[0]$_SDFFCE_PN0P_/D; 5 of 21721 endpoints miss, by 0.04443 ns in all

  Its sign-off was stopped after the slack check. Paths from the data inputs
  now keep the second round's hold repair (a false path for this repair
  only, as in the clock-tree stage's shift session).
* The fifth is the hand-off below.

The round's session predicted::

    Skew group return_writes unit sched_return_writes_1: moved 90% toward the pin, 12.6 ps from plan predicted
    Skew group return_writes unit sched_return_writes_2: moved 90% toward the pin, 16.5 ps from plan predicted
    Skew group loop_registers unit sched_loop_registers: 11.8 ps from plan after 9 tree buffers were tried

The fifth try changed 7 cells (the two moved roots, resized loop-tree
buffers and 2 hold buffers) and routed 13 nets again in one attempt with 0
violations. Its hand-off passes the clock check::

    PASS ss loop_registers 38 pins at -17.9 to -14.6 ps from the core_clk mean, plan -25, worst 10.4 from plan, limit 15
    PASS ss return_writes 4 pins at 5.7 to 9.1 ps from the mem_clk mean, plan 0, worst 9.1 from plan, limit 15
    PASS ff loop_registers 38 pins at -16.0 to -13.2 ps from the core_clk mean, plan -25, worst 11.8 from plan, limit 15
    PASS ff return_writes 4 pins at -2.9 to 4.7 ps from the mem_clk mean, plan 0, worst 4.7 from plan, limit 15

The moves took out more than the estimate predicted (``ram2`` 25.8 to at
most 9.1 ps from plan at SS, against 16.5 predicted), as the estimate
undercounts the wire to the macro pin.

Sign-off of the hand-off
------------------------

The pending rows of the slack and electrical checks were removed first.
``signoff run signoff/tawny_mxe.toml --record`` wrote ``runs/signoff.csv``
from this hand-off, and its record check failed only against run 11's
figures that it replaced. ``signoff run signoff/tawny_mxe.toml --release``
then gave::

    PASS  slack        36 of 36 items passed, 259 s
    PASS  electrical   13 of 13 items passed, 246 s
    PASS  drc          3 of 3 items passed, 928 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tawny_mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release flag set in its report. The own checks (``make checks``'s
targets, run one by one with make) all pass on the same hand-off, and the
views were built again from it with ``make views`` and compared with ``make
views-check``: the abstract matches the netlist's 812 ports and the pin
order, the M7 obstruction leaves all 1,240 openings, and every model is
within 0.05 ps of the block at every port in both modes at SS and FF::

    PASS func ss setup: 555 ports, block -117.4 to 489.6 ps, largest model difference +0.0 ps at axi_rdata[169], limit 2.0
    PASS shift ff early: 193 ports, block 191.9 to 302.9 ps, largest model difference -0.0 ps at match_data[49], limit 2.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22, round 2
     - Run 22, round 3 (hand-off)
   * - setup func SS / TT / FF (ps)
     - +4.0 / +169.8 / +230.3
     - +4.1 / +169.1 / +230.7
   * - hold func SS / TT / FF (ps)
     - +29.2 / +20.1 / +5.8
     - +29.3 / +20.1 / +10.9
   * - hold shift SS / TT / FF (ps)
     - +29.2 / +20.1 / +5.8
     - +29.3 / +19.0 / +7.9
   * - worst slew SS / FF (ps)
     - 255.0 / 250.9
     - 255.0 / 250.8
   * - schedule, worst from plan SS / FF (ps)
     - 25.8 / 22.8 (return writes)
     - 11.8 (loop registers at FF)
   * - loop registers SS / FF (ps from plan)
     - 15.1 / 15.1
     - 10.4 / 11.8
   * - hold buffers
     - 8.13% (887.3 um2)
     - 8.13% (887.5 um2)
   * - placed cells, cell area (um2)
     - 80,591, 10,911.7
     - 80,593, 10,911.6
   * - static IR drop VDD / VSS
     - 2.165% / 1.80%
     - 2.166% / 1.80%
   * - own checks
     - clock check fails
     - all pass

Not checked: the round-3 flow has not run from a clean checkout in one make
invocation. DRC ran on 77 of the die's 384 windows, as sign-off draws them.
