Run 21: anchor comparator in lanes
==================================

The first RTL of the anchor comparator missed the rate and the size (run 17).
Its per-slot fields were read through 64-to-1 selects at four places a cycle,
and its reads, taken last on every bank, were mostly refused, so most lookups
came back short and cost a wait and a second dispatch. The second design
(commit 5381cc1, Tawny-MXE plan, section Anchor comparison) keeps the state of
at most four windows in lanes loaded from the pending-match table, and the
engine takes a lookup only when it settles the match. Otherwise it walks the
window itself as before the change.

Synthesis of the comparator module alone showed where the first RTL's cells
went: 23,082 cells with 64 slots and 10,473 with the same code at 4 entries.
The lane module came to 8,286 cells, 3,080 of them in the byte shift, and a
coarse and fine AND-OR select from one-hot registers brought it to 6,849.

The first bench run of the lanes (commit cab9f70 before its last fixes) failed
the latency run at the 96- and 191-byte anchors (19.563 and 24.161 ns against
11.917 ns). The debug trace showed the lane's context read four cycles after
the first beat, two dead lines of a four-entry queue in front of line 2, and
then reads refused on the staging bank of the next beat. Asking for the
context read in the cycle of the first beat and replacing the queue with a
mask of lines per lane fixed both latencies (10.673 and 10.686 ns). The
workload run then gave 12.10 cycles a candidate. Its trace showed 274 of 384
windows without a lane, because the main read found its staging bank and both
stream banks free in the same cycle too seldom, short lookups kept the engines
busy, and landed slots waited with their lanes held. Two changes gave 11.25:
the comparator's reads go ahead of the engines' (behind writes), and the
engine takes the checked path only for a window that holds a lane at its
start, so a window without one costs exactly what it cost before.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the change (89795ca)
     - first RTL (8024e80)
     - lanes (d9844d7)
   * - cells after synthesis
     - 69,097
     - 91,968
     - 76,540
   * - cell area after synthesis (um2)
     - 8,724.1
     - 11,420.0
     - 9,623.4
   * - bench_candidate_cycles (goal at most 12)
     - 11.25
     - 13.64
     - 11.67
   * - window-filling figure
     - 16.43
     - 18.81
     - 16.37
   * - stream stall cycles of the replay run
     - 147
     - 448
     - 191
   * - latency, core cycles from the last R beat (bound 13.41)
     - 12.35 to 12.96 at L = 1 to 17, then 15.18, 17.98 and 22.96 at 48, 96
       and 191
     - 12.35 (L up to 40 only, an older latency run)
     - 11.96 to 12.35 at L = 1 to 191
   * - advance loop slack at SS, no wires (ps)
     - +56.2
     - +43.0
     - +7.2
   * - staging read slack at SS, no wires (ps)
     - +390.5
     - +387.1
     - +390.4
   * - bench runs passing
     - 14 of 17
     - 16 of 17
     - 17 of 17

The latency runs at anchors of 1, 16, 17, 48, 96 and 191 bytes (the longest
whose match ends in the first window) printed::

  LATENCY anchor 1 forward 16 alignment 5: 10.982 ns, 12.35 core cycles, bound 11.917 ns
  LATENCY anchor 96 forward 109 alignment 12: 10.673 ns, 12.01 core cycles, bound 11.917 ns
  LATENCY anchor 191 forward 191 alignment 0: 10.686 ns, 12.02 core cycles, bound 11.917 ns

The figures before the change are the same bench (commit 3473c36 of the
branch ``bench``) on the RTL of 89795ca, where it fails three runs on the
changed rule (``test=cases`` at the 48-byte anchor, ``test=errors`` and
``test=reset_mem`` on a long anchor's failed second window). The stale anchors of the replay run and the generated case
``anchor_stale`` are dropped and counted in DROP_ANCHOR as the model expects.
Commit b0ad2de, with every claim made only for a read that went ahead, gave
11.25, 16.18 and 178 on the same bench and +63.1 ps on the loop without wires.
Its quick placement put the stream write register through the staging claim
into the staging address pins::

  staging read slack 189.1 ps, engine loop slack -68.6 ps

d9844d7 gates the staging claim with the beat write alone, which costs an
engine read a cycle whenever a stream write holds the main read back, hence
the lower rate. Claims without any write check gave 12.50 and were not kept.
One bench variant on the way failed ``test=replay`` with an unexpected match
of length 94. A read of the kept word whose lane was freed in the same cycle
still loaded the kept word, over a word that the item entering the issue
register had counted on. The read now drops its load as well, and all 17 runs
pass. b0ad2de has the same fault, which its bench runs did not reach.

The quick placement of d9844d7::

  setup WNS -75.1 ps, TNS -26451.4 ps at SS, func
  staging read slack 224.5 ps, engine loop slack -49.2 ps
  placed cells 79083 (9307 buffers), cell area 10720.0 um2

Its engine loop figure is again a comparator path, from the stream write
register through the stream claims to the stream address pins, and its worst
path is an engine's compare into its state register. The block before the
change has no quick placement to compare with.

Timing without wires is OpenSTA in OpenROAD on each synthesized netlist with
the func constraints, at SS, ideal clocks, by the same script for all. The
worst advance-copy path is the same in all netlists, from the pending-match
table's output through an engine's start, and does not pass through the
comparator. It read +56.2 ps before the change, +63.1 ps on b0ad2de and +7.2
ps on d9844d7, with the mapping of unchanged engine logic, so the loop misses
its rule on the final netlist. The comparator's own worst paths on d9844d7
are +48.6 ps into a lane's line mask, +43.2 ps from the lookup into the
engines and +170.2 ps from the claims through the arbiters.

Not run: the floorplan check, coverage, mutants and ``make formal``, whose
dispatch and engine proofs read the changed modules, and the Murphi pipeline
model with the comparator.
