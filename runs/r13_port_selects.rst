Run 13: match port and history selects off wide nets
====================================================

Run 12's hand-off misses setup at SS in func by 22.9 ps. We read its worst
paths from the sign-off timing report of the hand-off and from an OpenROAD
session on ``9_eco.odb`` with the SS parasitics (1 thread, no placement or
routing). Two kinds of path fail, and both end in a select net that one
signal drives into a whole register group.

::

    match_ready (in)  input external delay 355 ps
    OR2 NAND2 AND3 NAND2 OR3
    72  84.1 fF  place4125/Y (BUFx10)       0.0356 ns
     1           _095601_/Y (NAND2x2)       0.1642 ns
    u_match_out.queue[4][64]/D               slack -22.9 ps

    g_engine[0].u_engine.position[6]/QN, 12 levels of distance subtract and compare
     7  place4245/Y (BUFx3)   39  place4239/Y (BUFx5)   77  place4238/Y (BUFx10)
     1  _102613_/Y (NAND2x1)  132.1 ps
    g_engine[0].u_engine.history[0][210]/D   slack -16.0 ps

The port register took a new match in the cycle of a transfer, so
``match_ready`` decided whether a match went into the queue or straight to the
port, and it reached the write selects of every queue entry (780 endpoints).
The history entries found the entry of a returning line from its distance to
the queue head, which was subtracted from ``position`` in the landing cycle and
then drove the 128-flop select of each half entry. In the same engine,
``history_flight_line[0][0]`` picked the bank of the returning line for 526
mux inputs with 29.6 ps to spare.

The fix has three parts:

- The port register loads only while ``match_valid`` is low. ``match_ready``
  now reaches only ``match_valid`` and the match event. After every transfer
  the port is empty for one cycle, so it carries at most one match every two
  cycles. The interface note states this. The 8-match capacity, the order and
  the latency bound with an empty FIFO do not change.
- The landing selects are registered at the issue, with that cycle's retire
  counted, as the stream queue already did with its distances.
- Every 32-bit group of a history entry has its own copy of the landing
  selects and of the bank bit (2 x 96 and 2 x 16 flops), loaded with the
  own-enable rule of the rotator selects so that synthesis keeps them apart.

All 224 copies are in the synthesized netlist under their own names. On that
netlist, timed by OpenROAD without wires or OCV, the endpoints reached from
``match_ready`` fell from 780 to 2 (``match_valid``, ``ev_match``). Its worst
slack went from 183.5 to 409.6 ps, and the worst path into the history
entries went from 218.5 ps (from ``position[6]``) to 301.3 ps (from
``state``). The worst path into ``match_data`` went from 238.1 to 210.2 ps
from ``result_good``. That logic is unchanged, so the difference comes from
the mapping.

.. list-table::
   :header-rows: 1

   * - Figure (``make synth``)
     - Commit ac88803
     - Commit f243947
   * - cells
     - 67,054
     - 68,573
   * - logic cells
     - 60,778
     - 62,217
   * - buffers
     - 6,274
     - 6,354
   * - flops
     - 9,928
     - 10,148
   * - cell area
     - 8,512.1 um2
     - 8,659.1 um2
   * - bench_candidate_cycles
     - 11.25
     - 11.25
   * - bench_latency_cycles
     - 13.35
     - 13.35

The bench (``signoff run --only bench``) passes all 12 runs after each of the
three commits, with unchanged figures. With the retire left out of the issue
distance, the workload run failed (69 of 96 candidates accepted), so the bench
reaches the new select logic.

Not run: placement, clock tree, routing, sign-off timing and slew, and the
coverage, mutant and gate-level checks. The setup and slew rows in
``signoff/pending`` still give run 12's figures. The stream entries still take
their bank from one register, ``stream_flight_word[0][0]``, which had 145.5 ps
(engine 0) and 99.5 ps (engine 1) of slack in run 12, so it was left as it is.
