Run 23: loop paths and latency of the lane RTL
==============================================

Run 21 left two loop figures of the lane RTL (d9844d7) off their marks. At
synthesis without wires the engine's advance copies read +7.2 ps against
+56.2 ps before the change, and at the quick placement the engine loop read
-49.2 ps on a path from the stream write register through the comparator's
stream claims to the stream address pins. This run finds the cause of each
and changes the RTL, answers review cases G1 to G4, and fixes the latency
misses that the bench's latency run at 64 start delays found (review case
C3).

Advance copies
--------------

The worst advance-copy path is the same before and after the change, and it
is a false path::

  u_pending.ram.ram/rd_out[210] (fakeram7_64x256)    239.8
  g_engine[0].u_engine.stream_shift_next[0] (net)     366.7
  g_engine[0].u_engine.stream_count_next[3] (net)     513.3
  g_engine[0].u_engine.clear_copy[0]/D                848.3   slack 7.2 (MET)

The step limits that load the advance copies take the stream shift from its
register, so that the table read stays out of them. Outside IDLE those terms
equal the ones of ``stream_count_next``, whose shift comes from the table at
a start, and synthesis shares the two, which puts the table read into every
advance copy. A start never comes outside IDLE, so no cycle uses the path,
yet it set the figure of 89795ca (+56.2 ps) and of d9844d7 (+7.2 ps), and
the difference between the two is mapping noise. The step limits now read a
copy of the shift of their own (``walk_shift``, 4 flops an engine), which
synthesis cannot merge with the shift that the table loads (745cf68). The
advance copies are then timed from flops only, +118.2 ps on f5a7adf against
+144.4 ps from flops before the change. The figures of one netlist and the
next spread by some tens of ps, because ABC maps the whole block to one delay
target: 745cf68 read +36.1 ps on the same loop logic, and an engine path
that no change touched at -28.8 ps.

Engine loop at placement
------------------------

The claims of d9844d7 were formed in the comparator from both memories'
writes, and its stream claims went out only for a read that went ahead, so
the stream write register reached the stream arbiter through the
comparator's claim logic, six gates between the write select and the
arbiter::

  u_stream.write_valid/QN                              71.3
  _080113_/Y (NOR2x1)                                 386.6
  wire1080/Y (BUFx4f)                                 806.0
  u_stream.ram0.ram/addr_in[3]                        863.1   slack -49.2 (VIOLATED)

The comparator now asks for the stream banks of its next read from its
registers and the beat write only, and the stream buffer masks that request
with its own write next to the write register. The claims at the arbiters
and the macro pins are the same as before, and the bench figures did not
move (745cf68). The next worst path was the stream write address from the
written-word count, whose loads in the comparator and the dispatcher's
wake compares had put it behind a buffer tree (f12703a)::

  u_stream.written_words[4]/QN                        102.2
  _086385_/Y (BUFx3)                                  400.5
  u_stream.ram0.ram/addr_in[3]                        840.1   slack -26.2 (VIOLATED)

The comparator and the dispatcher now read a copy of the count of their own
(227a00d).

Latency at every phase
----------------------

The bench of the branch ``anchor-tests`` takes every anchor length at 64
start delays. On c00e83b and on f12703a, anchors of 96 and 191 bytes missed
the bound at 8 and 31 delays (14.38 and 29.40 core cycles). A trace of the
comparator at the first 191-byte miss showed the cause (times in ns)::

  51594.4  lane ready, line 2 prepared with a read of its own for w0
  51596.2  line 2 main read held back: beat of line 4 on the same bank
  51598.0  line 3 main read held back: beat of line 5 on the same bank
  51602.4  line 7 main read
  51604.2  lookup sees position 224, line 7 updates in this cycle

The lane is loaded about three cycles after its first beat, when the beats
of lines 0 to 2 have often been written in consecutive cycles. The first
item's own read of ``w0`` then left the comparator two lines behind, and
every main read met the beat write two lines on, which uses the same
staging bank. The early read of G1 (c4d9455) did not help here, because it
waited for the lane to be loaded. The word is now worked out from the
table's output as the context arrives and read in the next cycle, and the
kept word takes it only if it was written by then (bf4800c). Its first form
put two 14-bit sums on the path from the table's output (-28.7 ps without
wires); f5a7adf takes the word from the stream field and the condition from
four low bits. Every anchor length and both top-clamp cases now stay within
12.41 of 13.41 core cycles at every delay.

Review cases G1 to G4
---------------------

* G4: a release cancelled the context read by lane number also while no
  read was under way, so a read asked for or granted for another lane in
  that cycle was dropped. The cancel now needs a read under way (dd7d9ae).
  The bench's four busy lanes in test=stalls pass.
* G1: at the top clamp the first item can be line 5 or 6, and its own read
  of ``w0`` and a staging bank shared with the last beat held line 7 past
  the lookup (6 of 64 delays over the bound at ``A = 2^48 - 96`` on 745cf68,
  worst 21.60). The early read (c4d9455, bf4800c) answers it as well, at
  most 12.40.
* G2 and G3 are text: the port order and line mask as built, and the uniform
  mix's stream budget restated at about 20 of 24.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 89795ca (before the change)
     - d9844d7 (run 21)
     - f12703a
     - f5a7adf
   * - cells after synthesis
     - 69,097
     - 76,540
     - 77,071
     - 76,587
   * - cell area after synthesis (um2)
     - 8,724.1
     - 9,623.4
     - 9,655.7
     - 9,624.1
   * - worst slack at synthesis, no wires (ps)
     - +56.2
     - +7.2
     - +71.0
     - +68.8
   * - advance copies at synthesis, no wires (ps)
     - +56.2 (false path)
     - +7.2 (false path)
     - +102.2
     - +118.2
   * - advance copies from flops only (ps)
     - +144.4
     - +78.5
     - +102.2
     - +118.2
   * - staging address pins at synthesis (ps)
     - +210.7
     - +245.7
     - +211.7
     - +216.1
   * - stream address pins at synthesis (ps)
     - +238.3
     - +183.8
     - +203.7
     - +214.5
   * - quick placement: setup WNS (ps)
     - -35.9
     - -75.1
     - -74.9
     - -100.6
   * - quick placement: setup TNS (ns)
     - -2.35
     - -26.5
     - -4.3
     - -54.6
   * - quick placement: engine loop (ps)
     - +19.4
     - -49.2
     - -26.2
     - -66.0
   * - quick placement: staging read (ps)
     - +268.7
     - +224.5
     - +222.9
     - +225.8
   * - placed cells
     - 71,956
     - 79,083
     - 79,680
     - 79,493
   * - candidate cycles (goal at most 12)
     - 11.25
     - 11.67
     - 11.67
     - 11.70
   * - window-filling figure
     - 16.43
     - 16.37
     - 16.37
     - 16.52
   * - replay stall cycles
     - 147
     - 191
     - 220
     - 206
   * - worst latency at 64 start delays (bound 13.41)
     - not run
     - not run
     - 29.40
     - 12.41

The worst path of the quick placement of 89795ca is the false path above
(-35.9 ps into an engine's clear copy). 227a00d, which differs from
f5a7adf only in the comparator's early read, gave -34.4 ps, -4.46 ns, -13.7
ps on the engine loop and +230.3 ps on the staging read, so a quick
placement, without timing weights, moves paths across the block by more
than 50 ps from one netlist to the next. Its engine loop figure on 227a00d
and f5a7adf is an engine request through the arbiter, mostly wire buffers to
the stream banks, with no comparator logic on it. The worst path of f5a7adf
is the comparator's compare from the stream macro outputs into
``update_differ``, where the macro output drives 44 fF unbuffered (198 ps
to the first gate), because the placement puts the comparator far from the
stream banks::

  u_stream.ram0.ram/rd_out[14]                        239.8
  _100948_/Y (NAND2x1)                                437.9
  u_anchor.update_differ[12]/D                        942.0   slack -100.6 (VIOLATED)

The bench figures of d9844d7
are the 17 runs before the merges of ``anchor-tests``, and those of f12703a
and f5a7adf the bench as merged in 3f6f1e6. Timing without wires is OpenSTA in OpenROAD
on each synthesized netlist with the func constraints, at SS and ideal
clocks, by the same script for all. The quick placement is ``make place
MXE_QUICK_PLACE=1`` for the lane RTL and the same stage scripts on the
netlist of 89795ca.

A placement with timing weights (``make place``, one thread, 22 minutes) of
f5a7adf gave::

  setup WNS -38.7 ps, TNS -1177.7 ps at SS, func
  staging read slack 240.7 ps, engine loop slack -2.4 ps
  placed cells 79951 (10111 buffers), cell area 10928.1 um2

Its worst path runs from the comparator's ``pair_select``, one register that
picks the pair bank's word for all 128 bits of the compare frame, through
its buffers into ``update_differ``. Its engine loop path runs from the
stage writer's beat line register through the comparator's check of the
line's staging bank into the stream claim, the mask in the stream buffer,
the arbiter and the stream address pins. fd4de3d keeps one copy of the pair
select for each byte, and the same placement then gave::

  setup WNS -23.1 ps, TNS -456.5 ps at SS, func
  staging read slack 230.9 ps, engine loop slack 28.0 ps
  placed cells 80517 (10321 buffers), cell area 10955.5 um2

The worst path is now the beat's slot register through the lane match of
the allocation into a lane's line mask, and the engine loop figure an
engine's stream request.

Not run
-------

* No placement with timing weights of 89795ca was run to compare with, no
  clock tree or routing was run on the lane RTL, and the floorplan check
  was not run.
* Coverage (lines 99.197%, branches 98.507%) and mutants (26 of 30, 15 of
  20) pass on fd4de3d, whose bench figures are those of f5a7adf, and ``make formal`` passes its six proofs and the
  lost-start check after the pairs took the engine's and the dispatcher's
  new inputs. Five mutants survive without a proof or a test (design
  review, Surviving mutants).
* The Murphi pipeline model with the comparator is still not written.
