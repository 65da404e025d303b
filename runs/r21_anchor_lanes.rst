Run 21: anchor comparator in four lanes, second RTL, not adopted yet
=====================================================================

Run 17's comparator missed the rate and the size because it took every bank
last, dropped most of its reads, and made the engine wait for a lookup that
came back short, and because it read the 64 slots' state at four places
through 64-to-1 selects. The second design (commit 5381cc1 on the branch
``anchor``, RTL up to d9844d7) keeps state for at most four windows, one lane
each, taken at a window's first beat. A lane reads its start fields from the
pending-match table as that port's lowest user, keeps a mask of the lines
still to compare, reads each line and its stream words in one cycle ahead of
the engines and behind the writes, and is freed at the engine's lookup. The
engine takes the lookup only when it settles the match (an unequal byte, the
window end or the length limit) and otherwise walks on from its own start, as
on main, so there is no wait and no second dispatch.

The branch's bench (the anchor tests of the branch ``bench``: latency over
anchor lengths, stale and long anchors, failed windows, the model's generated
cases) passes all 17 runs on it, and 14 of 17 on main's RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - main
     - run 17 (7b4f0f0)
     - run 21 (d9844d7)
   * - cells after synthesis
     - 69,097
     - 91,968
     - 76,540
   * - cell area after synthesis (um2)
     - 8,724.1
     - 11,420.0
     - 9,623.4
   * - utilization at floorplan, frozen outline
     - 54.76%
     - about 62%
     - 57.3%
   * - bench_candidate_cycles (at most 12)
     - 11.25
     - 13.64
     - 11.67
   * - window-filling figure
     - 16.43
     - 18.81
     - 16.37
   * - replay stream stalls
     - 147
     - 448
     - 191
   * - latency at anchors of 1, 16, 17, 48, 96, 191 bytes (core cycles from the last R beat, bound 13.41)
     - 12.35, 12.96, 12.57, 15.18, 17.98, 22.96
     - not run
     - 12.35, 11.96, 11.98, 11.99, 12.01, 12.02
   * - advance loop slack at SS, synthesized netlist, no wires (ps)
     - +56.2
     - +43.0
     - +7.2
   * - staging read slack at SS, no wires (ps)
     - +390.5
     - not run
     - +390.4
   * - bench runs passing
     - 14 of 17 (anchor tests)
     - 16 of 17
     - 17 of 17

Two quick placements (``MXE_QUICK_PLACE=1``, no timing weights) read the new
paths. The first (b0ad2de) had the advance loop at -68.6 ps from the stream
write through the comparator's staging claim into the staging address pins,
which d9844d7 took out of that path; the second read -49.2 ps through the
comparator's stream claim, with a total WNS of -75.1 ps. Main has no quick
placement of its own to set against these, since CI's placement does not
report timing.

Not adopted yet, for these reasons:

* The advance loop, one of the two one-cycle paths of the plan, loses most of
  its margin at synthesis (+7.2 against +56.2 ps) and misses at the quick
  placement. The worst path runs from the pending-match table's output
  through an engine start, not through the comparator, and moved with the
  mapping (the earlier netlist of b0ad2de read +63.1 ps on it).
* A fresh review of the lane design (read from 5381cc1 and the RTL of
  cab9f70) found four minor faults, not yet answered: the latency bound also
  fails for anchors 160 to 223 bytes into a window whose base is clamped at
  2^48 - 256 (the interface excludes only A >= 2^48 - 32); the plan and the
  interface give the comparator the opposite port order from the RTL and
  still describe a four-entry queue that drops items; the stream port budget
  of the uniform mix is about 20 of 24, not 18, since two lines past an
  unequal byte are still read; and a lane's context read can be lost when a
  lane is released while the loader is idle (``load_cancel`` not gated by
  ``~load_idle``), which costs rate but never a result.
* Only 89 of 384 workload windows and 38 of 256 window-filling windows held a
  lane under load, so the comparator helps mostly without contention, which
  is the case that the latency bound is stated for.
* Coverage, mutants and the formal proofs were not run on the branch, and the
  Murphi pipeline model does not include the comparator.

The next step is to answer the four review findings, find the loop's margin
back at synthesis (the engine start path), and carry the branch through one
closure run before it is merged.
