Run 24: the lane RTL through the clock tree and global route
============================================================

Run 24 is one ``make signoff THREADS=12`` in a clean clone of af364b4 (the
branch ``anchor`` with main's flow of release 1.0 merged in), started at
05:14 UTC. It was stopped at 06:27, at the start of detailed routing,
because setup at SS did not converge: the repair at global route left WNS at
-43.5 ps, and the ECO rounds of runs 16 to 22 recovered at most about 20 ps.
There is no routed database, hand-off or sign-off of the lane RTL.

Synthesis gave 76,899 cells (69,097 on main in run 22) and 10,848 flops, and
the floorplan 57.4% utilization in the frozen outline. Placement repeated
run 23 exactly (WNS -23.1 ps, TNS -0.46 ns, 80,517 cells).

Figures
-------

Setup at SS in func, from each stage's log, against run 22 (main's RTL, the
same flow):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Point
     - Run 22
     - Run 24
   * - placement (corrected estimate)
     - -25.6 ps
     - -23.1 ps
   * - after the clock tree, before repair
     - -75.7 ps
     - -147.2 ps
   * - after the clock tree's repair
     - +10.8 ps
     - -44.8 ps
   * - global route, before repair
     - -7.8 ps
     - -57.5 ps
   * - global route, after repair
     - +10.7 ps
     - -43.5 ps
   * - global route wire length
     - 727,241 um
     - 832,231 um
   * - routing resource used, overflow
     - 24.82%, 0
     - 28.53%, 0
   * - loop registers at SS / FF after the tree (plan -25 ps)
     - -23.9 to -16.7 / -20.1 to -14.3 ps
     - -40.9 to -37.8 / -31.6 to -28.6 ps

Paths
-----

A session on the global-route database (placement estimate with the
corrected wire values, SS, propagated clocks) lists the violating endpoints
by register, worst first::

  u_anchor.lane_lines[*][*]                 32 endpoints   -45.6 ps
  g_engine[*].u_engine.clear_copy[*]        21             -31.1
  g_engine[*].u_engine.history_ahead[*]      4             -30.1
  g_engine[*].u_engine.history_next[*]       4             -28.3
  u_anchor.early_valid                       1             -26.2
  g_engine[*].u_engine.look_forward[*]       8             -20.4
  g_engine[*].u_engine.history_now_copy      about 30      -14.1

The lane-line path is logic. It runs from ``u_stage_write.beat_slot[4]``
through 31 cells (the beat's slot against the lanes' slots, the lane hit,
the allocation and free-lane choice, then the line update) into
``u_anchor.lane_lines[1][1]``, 864 ps of data path, and the launch and
capture leaves of the register tree differ by 21 ps after pessimism
removal. The paths from one lane-line flop to another alone are at -16.5 ps,
so a later clock for the lane lines would not close them. This needs the RTL
to change (the branch ``anchor-pipe`` works on it).

The engine endpoints are the advance loop. Their worst path starts at
``g_engine[1].u_engine.position[7]``, a loop register, and its first cell is
a hold buffer that the global route's hold repair inserted::

  g_engine[1].u_engine.position[7]/QN      76.8   297.7
  hold28260/Y (HB4xp67)                   146.7   444.4
  ...
  g_engine[1].u_engine.clear_copy[5]/D            1108.2   slack -31.1

The loop registers came out of the tree 15 ps earlier than their plan, which
adds hold need on every path that leaves them, and the buffer sits at the
register's output, ahead of a gate that feeds both a short path and the
advance loop. Engine 1's ``restart_position`` paths read -44.2 ps after the
tree in the same way, behind a 101.7 ps HB4xp67 (``hold22668``) that the
tree stage's functional hold repair put on ``context_offset[58]``.

Loop registers at the tree stage
--------------------------------

The tree stage hangs each skew group's root on the tap that brings the group
nearest its plan. It hung the loop registers first, at 6.4 ps from plan, and
the macro roots hung after them slowed the flops below their taps, which
moved the unscheduled mean that the loop registers are measured from, so
they ended 16.5 ps from plan. Repeating the check that hangs a moved unit
again (three passes) ended where one pass ended. Hanging the register groups
after the macros alone did not help either, because a register group's
trial on per-net estimates read 7.6 ps from plan where the full estimate
read 16.5 ps. Both together land them (commits 6016773 and 61f76cf): the
register groups hang last, and their trials take the full placement
estimate. Rerun from the tree stage in the same build (stamps unchanged up
to placement):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Point, SS
     - Run 24
     - Rerun
   * - loop registers after legalization, SS / FF (plan -25 ps)
     - -40.9 to -37.8 / -31.6 to -28.6 ps
     - -25.7 to -22.7 / -22.4 to -19.4 ps
   * - after the clock tree's repair
     - -44.8 ps
     - -44.8 ps
   * - global route before repair, violating endpoints
     - -57.5 ps, 203
     - -57.5 ps, 140
   * - global route after repair
     - -43.5 ps
     - -49.0 ps
   * - TNS on the global-route database (placement estimate)
     - -2.13 ns
     - -1.50 ns

Worst slack of each register class on the rerun's global-route database::

  u_anchor.lane_lines[*][*]                -54.6 ps   (run 24: -45.6)
  u_anchor.early_valid                     -31.2      (-26.2)
  g_engine[*].u_engine.look_forward[*]     -18.8      (-20.4)
  g_engine[*].u_engine.clear_copy[*]        -5.1      (-31.1)

The advance-loop endpoints of the engines (``history_ahead``,
``history_next``, the landing-select copies) no longer fail, and every
class left but ``clear_copy`` ends in the comparator or starts there:
``look_forward`` is loaded from the comparator's lookup
(``u_anchor.look_slot`` through 27 cells). The repair at global route
spends its effort on the comparator's endpoints, so the lane lines end
worse than in run 24.

What follows
------------

* RTL: the lane-line update must lose about a third of its depth, and the
  comparator's early read and lookup paths into the engines need slack too.
* Flow: with the loop registers on plan, one advance-loop class is left
  (``clear_copy``, -5.1 ps), whose hold buffers at the loop registers'
  outputs the hold repair should keep off the loop.
* Not run: detailed routing, the ECO rounds, extraction and sign-off of the
  lane RTL.
