Run 25: the comparator's lane-line path registered ahead
========================================================

Run 24 stopped at global route on the comparator's lane-line update (31
cells, -45.6 ps at SS). The comparator now registers the beat's and the
lookup's lane matches a cycle ahead, works out each lane's prepare step side
by side, and checks stream words against a per-lane lead that counts with
each stream write (commits 511c18b to 30b5652 on the branch
``anchor-pipe``, described in the plan under Lane-line path). Its results at
the ports did not change: the bench figures are the same, and a monitor
bound into both versions outside the repository printed the same lane
state, items and requests in every cycle of the twelve bench runs.

Run 25 is the branch ``run25`` (ab4c096, the branch ``anchor`` at 4039bc5
with 30b5652 merged, including the tree stage's skew-group fix of run 24),
built by ``make groute THREADS=12`` and then ``make signoff THREADS=12`` in
one fresh build. A later commit of ``anchor-pipe`` (45052cc) read -8.3 ps at
placement on the comparator's byte compare and is not used.

Front end
---------

``signoff run --only lock,design,bench,coverage,mutants`` on ab4c096:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 4039bc5 (run 24's RTL)
     - ab4c096
   * - bench items passed
     - 17 of 17
     - 17 of 17
   * - candidate cycles, window-filling, worst latency (of 13.41)
     - 11.70, 16.52, 12.41
     - 11.70, 16.52, 12.41
   * - coverage, lines and branches
     - 99.20%, 98.51%
     - 99.24%, 98.53%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 15 of 20
   * - cells and area after synthesis
     - 76,899, 9,642.2 um2
     - 78,213, 9,768.2 um2

The mutant draw changed with the comparator's source. Its survivors are 0,
15, 16 and 27 of the first draw and 95, 96, 98, 106 and 113 of the control
draw. 15, 16, 96, 98 and 106 are the changes that ``make formal`` proves
unobservable (15, 16, 95, 97 and 105 of the earlier draw). 27 is the lane
2 line-7 mask that no test or proof covers (26 before). 113 is the free lane
marked ready after a clear (112 before), which ``test=reset_core`` caught on
the earlier RTL and does not catch on this one. That kill depended on
whether the comparator finishes a window's last line before the engine's
lookup, which the new RTL moves by a cycle here and there; the cause on this
RTL was not traced. 0 (the word of a lane's position read as 2 where a line
follows it) and 95 (one lane's release compared with the wrong lane number)
are new. A later bench phase (``slot reuse`` in ``test=stalls``, dca8f58)
catches 95: the mutant check on dca8f58, whose RTL is that of ab4c096,
catches 26 of 30 and 16 of 20. 0, 27 and 113 have neither test nor proof.
From the RTL and from port traces of each change applied by hand in six
bench runs (identical for 0 and 113, and for 27 only later timing), none
changes a result or a bound that the specification gives: 0 and 27 only
stop a lane early, which sends the engine to walk the window itself while
other slots are live, and on this RTL 113's ready mark is cleared when the
lane is next allocated. These are readings, not proofs.

Back end
--------

Setup at SS in func, from each stage's log:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Run 22 (main)
     - Run 24
     - Run 25
   * - placement (corrected estimate)
     - -25.6 ps
     - -23.1 ps
     - +13.2 ps (TNS 0)
   * - after the clock tree, before repair
     - -75.7 ps
     - -147.2 ps
     - -59.9 ps
   * - after the clock tree's repair
     - +10.8 ps
     - -44.8 ps
     - -10.8 ps
   * - global route, before repair
     - -7.8 ps
     - -57.5 ps
     - -20.9 ps
   * - global route, after repair
     - +10.7 ps
     - -43.5 ps
     - -0.3 ps (13 endpoints, TNS -0.4 ps)
   * - global route wire length, resource used, overflow
     - 727,241 um, 24.82%, 0
     - 832,231 um, 28.53%, 0
     - 837,607 um, 28.70%, 0

The skew groups after legalization at the tree stage, SS / FF: loop
registers -24.2 to -20.3 / -23.2 to -19.8 ps (plan -25), staging macros 7.9
to 24.6 / 4.8 to 25.7 ps, other macros -6.4 to 18.3 / -5.1 to 19.8 ps,
return writes -1.9 to 7.8 / -3.7 to 4.0 ps (plan 0). The ECO rounds bring
the macros to plan.

Setup was nearly met at global route, so the run went on to detailed
routing.

Detailed routing (08:38 to 09:17 UTC) ended with no router violations, and
the finish stage read setup +2.7 ps and hold +26.0 ps at SS on the
extracted wires (run 22: +4.5 and +0.7 ps). ECO round 1 (59 cells) needed
three route attempts, stopping twice with DRT-1231 on pins that no edit
touched (``g_engine[1].u_engine.length_base[6]`` SE, then
``g_engine[0].u_engine.stream_fine[8][6]`` SI), and left +10.5 ps. Round 2
(63 cells) left +10.2 ps, and round 3 moved one staging macro root halfway
toward its pin and tried nine loop-register tree buffers (3 cells).

Sign-off of the hand-off (``signoff run signoff/tawny_mxe.toml`` from
``make signoff``) passes every check except ``record``, which compares with
``runs/signoff.csv`` and so with run 22's figures on main's RTL (8 of 19
items differ, among them synthesis cells 78,213 against 69,097). So the
verdict is SIGNOFF FAIL on the record alone. A ``--record`` run, which would
write this run's figures to the file, was not made.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22 (main)
     - Run 25
   * - setup func SS / TT / FF
     - +4.1 / +169.1 / +230.7 ps
     - +10.3 / +180.6 / +230.5 ps
   * - hold func SS / TT / FF
     - +29.3 / +20.1 / +10.9 ps
     - +23.0 / +14.4 / +7.5 ps
   * - setup shift SS / TT / FF
     - +818.6 / +839.5 / +850.6 ps
     - +838.6 / +852.2 / +859.6 ps
   * - hold shift SS / TT / FF
     - +29.3 / +19.0 / +7.9 ps
     - +15.0 / +13.5 / +4.5 ps
   * - cells after synthesis, placed in the hand-off
     - 69,097, 80,591
     - 78,213, 90,164
   * - core_clk insertion SS / FF
     - 294.0 / 213.8 ps
     - 288.6 / 202.8 ps
   * - core_clk skew among unscheduled flops SS / FF
     - 58.1 / 60.6 ps
     - 72.0 / 64.4 ps
   * - hold buffers, SLVT
     - 8.13%, 7.22%
     - 7.64%, 8.28%
   * - IR drop, power
     - 2.17%, 90.9 mW
     - 2.17%, 93.6 mW

The project's own checks pass except one item of the clock check: at SS
the staging macros stand 12.0 to 15.2 ps from the core_clk mean, 0.2 ps
beyond the 15 ps allowance (13.9 ps at FF). The loop registers are 13.2 ps
(SS) and 13.9 ps (FF) from plan, the other macros 11.5 and 10.3 ps, the
return writes 8.0 and 7.1 ps. Shift exceptions, cells, routing, the scan
shift of all 16 chains and the four-state check pass.

Not done on run 25: the ``--record`` sign-off, the views and their check,
and a fix for the staging macros' 0.2 ps. The branch is not merged into
main.
