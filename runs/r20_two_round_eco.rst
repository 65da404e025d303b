Run 20: the ECO in two rounds on run 16's routed database
=========================================================

Run 18's hand-off missed setup at SS by 10.8 ps through hold buffers on
``cand_data``, hold at FF by 1.3 ps, and slew on 3 pins, because its single
ECO round repaired hold without a setup margin and slew only on global-route
parasitics. Commit 4a1a84a splits the ECO into two rounds (``9_eco`` on the
routed database, ``9_eco2`` on the first round's extracted hand-off) and in
each round repairs slew with the flow's margins on the global-route and then
on the extracted parasitics, and hold with a setup margin of 5 ps. Run 20 ran
both rounds with `make eco THREADS=12` in run 16's build, with the crossings
fix of c257142 in the sign-off configuration.

Round 1
-------

The first round changed 86 cells and routed 144 nets again. Its first route
attempt stopped on the same two pins as in run 18, and the second routed
clean::

    ECO: no access point at u_stream.write_data\[41\]$_DFF_P_/SI
    ECO: no access point at g_engine\[0\].u_engine.history_after_copy\[2\]\[11\]$_DFFE_PP_/SI
    ECO: route attempt 2, 10 nets without wires beyond the edits
    [INFO DRT-0199]   Number of violations = 0.

``signoff run ... --only slack,electrical`` on that hand-off passed the
electrical check (no slew over 320 ps at SS or FF, against 3 pins in run 18)
and failed two slack items::

    fail setup/func/SS: -0.0237 ns, cand_data[63] to u_intake.a_page
    fail hold/func/FF: -0.0006 ns

The round's hold repair had put an HB4xp67 delay cell (105.6 ps at SS) on the
``cand_data[63]`` port net for shift-mode hold at FF. The resizer kept its
5 ps setup margin on its own estimate of the new net, and the routed wires
took that away.

Round 2
-------

The second round read round 1's extracted parasitics. Its rule for hold
buffers on input ports that a failing setup path runs through took that
delay cell off, setup repair by sizing counted +6.4 ps at SS, and hold repair
added three buffers and counted +10.3 ps. It changed 11 cells and routed 21
nets again in one attempt with 0 violations, and the finish stage wrote the
hand-off.

The round's route attempt was started by hand with the commands of
``flow/back.mk`` after make had been stopped during it, so the hand-off came
from the committed scripts but not from one make invocation.

Not checked
-----------

The full sign-off of run 20's hand-off, its own checks and its views were
running when the machine that held the build was replaced, and their results
were lost with the build. Run 22 repeats run 16 and run 20 from a clean
checkout in one ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 18 hand-off
     - Run 20, round 1
     - Run 20, round 2
   * - setup func SS (ps)
     - -10.8
     - -23.7
     - +6.4 (ECO session estimate)
   * - hold func FF (ps)
     - -1.3
     - -0.6
     - +10.3 (ECO session estimate, all modes)
   * - slew over 320 ps
     - 3 pins at SS
     - none
     - not run
   * - cells changed, nets routed again
     - not recorded
     - 86, 144
     - 11, 21
