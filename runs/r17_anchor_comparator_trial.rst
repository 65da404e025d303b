Run 17: first RTL of the anchor comparator, not adopted
========================================================

The review case C3 asks that a candidate of any anchor length whose match ends
within 16 bytes meets the 8-cycle latency bound. The changed anchor rule
compares the anchor's bytes as the beats that hold them are written into
staging, and the engine's forward pass starts at the compared-up-to position.
Its detailed design was reviewed once before the RTL, and the review found
eight faults (F1 to F8), among them a comparator that kept one stream base for
whichever slot it served last, so that a lone long anchor was compared with
stream bytes 256 bytes too early in its second window. The design was fixed
for seven of them. The eighth, that the added area breaks the 54% utilization,
was not changed, because the outline is fixed at RTL freeze.

The first RTL (commit 7b4f0f0 on the branch ``anchor``, design and review in
the same branch's documents) was synthesized and run on the bench of main.
The branch is not merged, because it misses the rate and the size:

.. list-table::
   :header-rows: 1

   * - Figure
     - main (166a27c)
     - comparator (8024e80)
   * - cells after synthesis
     - 69,097
     - 91,968
   * - cell area after synthesis (um2)
     - 8,724.1
     - 11,420.0
   * - bench_candidate_cycles (goal at most 12)
     - 11.25
     - 13.64
   * - window-filling figure
     - 16.43
     - 18.81
   * - stream stall cycles of the replay run
     - 147
     - 448
   * - latency at the ports, anchors of 1 to 40 bytes (ns, bound 11.92)
     - 10.63 to 13.35
     - 10.63 to 10.98
   * - advance loop slack at SS, no wires (ps)
     - +56.2
     - +43.0
   * - bench runs passing
     - 17 of 17
     - 16 of 17

The comparator takes every bank last, so under load most of its reads were
refused: of about 2,050 items, 844 were dropped at issue and 905 at prepare,
and 340 of 384 lookups came back short and cost a wait and a second
dispatch. The 64 slots' positions, tags and bases are read at four places a
cycle through 64-to-1 selects, which explains most of the 23,000 added cells
against the 6,300 estimated. The failing bench run (``test=stalls``) stops at
a hold-off floor that the bench does not yet model for the new rule.

The next attempt needs the comparator to keep its reads (or the engine to
continue its own forward walk instead of waiting), the slot state read in
fewer places, and the bench's model of the new floors and failed-window
lengths. Anchors of 48, 96 bytes and the longest in the window have not been
run, since the bench's new latency cases are not written yet.
