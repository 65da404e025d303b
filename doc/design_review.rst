Tawny-MXE design review
=======================

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and had only the requirements and the plan. The first review gave
R1 to R9 (serious) and M1 to M10 (minor), and the second gave C1 to C6. The
anchor rule that fixes C3 was then reviewed on its own and gave A1 to A5, and
its detailed design (the anchor comparator) gave F1 to F8, and a fresh review of the lane design gave G1 to G4. The comparator's
first RTL missed the rate and the size (run 17), and its design was changed to
lanes that hold only the windows being received, with an engine that walks on
its own after a short lookup. Rows A1 to A5 and F1 to F8 describe the changed
design. Each row names the failing case, the fix now in the Tawny-MXE plan or the Tawny-MXE
interface, and the run that covers it. Bench results are from ``signoff run
--only bench`` on the RTL of commit 54d286d (all twelve runs pass), except
rows A1 to A5 and F1 to F8, which give the bench on the lane RTL of commit
d9844d7 (all 17 runs pass), and rows C3 and G1 to G4, which give the bench
of the branch ``anchor-tests`` (its latency run at 64 start delays and the
four busy lanes) on the lane RTL of commits f5a7adf and fd4de3d (all 17 runs
pass, with the same figures). Flow
results name their run in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Result
   * - R1
     - Forward extension stopped at the stream count seen at acceptance, so a
       candidate accepted 5 cycles after its anchor's last byte got 56 bytes
       where the cache matched 190, and results depended on stream timing.
     - serious
     - A step that needs bytes at or beyond ``Cw`` waits for them, and
       STREAM_END ends such steps at ``Cw``.
     - test=stream
     - pass
   * - R2
     - A window-filling match needs about 17 stream word reads and 6 writes of
       24 port cycles at 8 bytes a cycle, and 28 to 30 at 16 bytes a cycle.
     - serious
     - Port budget for every macro. Engines read each word once, and writes
       take the port in the cycle after the transfer. The rate holds for
       lengths uniform over the window, and window-filling matches get their
       own figure.
     - test=workload, test=fill
     - pass; candidate_cycles 11.25, fill 16.43. At 3dd1042 the rate misses
       12 for the uniform mix at spread leads or with the stream offered
       every cycle, see M7
   * - R3
     - A match that parked twice protected its anchor for about 1,200 cycles,
       so the stream stalled about 240 cycles for each such match.
     - serious
     - A slot's floor follows its forward position once the backward pass is
       done.
     - test=replay
     - pass; 147 stall cycles, none held by a replaced floor
   * - R4
     - After a reset, with 64 bytes received and a candidate at offset 16, the
       backward pass wrapped below offset 0 into old words, and an unsigned age
       test dropped every candidate of the first 8 KB.
     - serious
     - Held range starts at ``max(0, C - 8192)``, backward extension stops at
       offset 0 and address 0, and floors are clamped at 0.
     - test=age, test=reset_core
     - pass
   * - R5
     - A candidate at the age limit, accepted in a cycle with a stream write,
       lost its lowest bytes before it joined the hold-off.
     - serious
     - The age check keeps a 64-byte margin, and the new floor holds the port
       from the fourth cycle after acceptance.
     - test=age
     - pass
   * - R6
     - A mem reset alone let the core capture a half-cleared Gray pointer and
       read two stale beats into a slot under compare.
     - serious
     - Each reset is held as a request to both sides of every crossing. Both
       sides stop before any pointer changes and stay closed until the
       pointers are equal.
     - test=reset_mem, test=reset_core, test=reset_reg, make model
     - pass; both models find no error
   * - R7
     - A mem reset with 20 reads outstanding let old beats return into a
       reused ID, and their RLASTs wrapped the cleared outstanding count so
       that all reads stopped.
     - serious
     - mem_rst_n is the AXI ARESETn, and the fabric drops its reads too. After
       a core reset the AXI master drains every read before any ID is reused.
     - test=reset_mem, test=reset_core
     - pass
   * - R8
     - Early staging macro clocks took time out of the engine advance loop,
       which is the tight half, while the staging read has at least 338 ps of
       slack.
     - serious
     - Loop registers are planned early and macros at zero unless trial timing
       shows a reason. The loop estimate counts the rotator and the address
       select.
     - skew schedule check, sign-off timing
     - pass (run 22); placed at SS (run 8): staging read +258.1 ps, loop +55.4 ps. Loop
       registers (plan -25 ps) land 9.1 ps from plan on run 11's hand-off,
       14.8 / 14.9 ps (SS / FF) on run 16's routed database, 15.1 ps on
       run 18's hand-off and after run 22's second ECO round (missed), and
       10.4 / 11.8 ps after run 22's third round, which resized the group's
       own tree buffers. Sign-off setup at SS is -22.9 ps (run 11, worst
       from match_ready), -10.8 ps (run 18, worst from cand_data) and
       +4.1 ps on run 22's hand-off
   * - R9
     - A BUFx12 tree behind a clock mux, with a far corner 259 um from the pin,
       gave 330 to 410 ps of core_clk insertion against 350 ps.
     - serious
     - No clock mux, since scan_clk arrives on the functional pins. SLVT clock
       buffers on M5 and above, root at the centre of the sinks, early offsets
       preferred.
     - sign-off timing, skew schedule check
     - pass; core_clk insertion 298.9 ps at SS (run 11), 293.9 / 213.7 ps at
       SS / FF (run 16 routed), 294.4 / 214.1 ps (run 18), limit 350; skew
       among unscheduled core_clk flops 69.3 ps at SS (run 11), 58.2 /
       60.6 ps (run 16), 58.5 / 60.9 ps (run 18), limit 80
   * - M1
     - With 5.5% of windows split at 4 KB, 32 bursts cover 313 ns of memory
       latency, and at 320 ns the rate falls to 12.2 cycles.
     - minor
     - The limit counts bursts, the plan states 313 ns, and the workload uses
       250 ns.
     - test=workload, test=stalls
     - pass; candidate_cycles 11.25
   * - M2
     - The window holds 161 to 192 bytes ahead of the anchor, not 192.
     - minor
     - Kept at 8 aligned beats for the rate and stated as a deviation of at most
       31 bytes.
     - test=cases
     - pass
   * - M3
     - An anchor of 180 bytes was accepted at one alignment and dropped as
       malformed at another.
     - minor
     - The forward pass starts at the anchor's first byte and parks like any
       match. A mismatch inside the anchor drops the candidate.
     - test=cases, test=replay
     - pass
   * - M4
     - At address 0x20 the window base wrapped to the top of the address
       space.
     - minor
     - Every window base, fresh or parked, is clamped to 0 and to
       ``2^48 - 256``. Backward stops at address 0, forward at ``2^48``.
     - test=cases
     - pass
   * - M5
     - A core reset with 3 matches behind a closed clock gate left the FIFO
       pointers unreset, and the matches were offered again.
     - minor
     - Every clock gate is forced on while its domain is in reset.
     - test=reset_core
     - pass
   * - M6
     - After a reg reset the registers showed values the core was not using,
       and after a core reset the core ran with defaults.
     - minor
     - The core's copy follows CTRL, and CTRL is sent again before the core's
       ports reopen.
     - test=regs, test=reset_reg, test=reset_core
     - pass
   * - M7
     - At 2 engines a window-filling candidate keeps an engine about 21
       cycles, so the rate depends on the engine count.
     - minor
     - The workload run at the chosen ENGINES is the check.
     - test=workload
     - pass at 2 engines at 54d286d. At 3dd1042, worst of eight seeds, the
       uniform mix misses 12 at leads spread from 0 to 2048 bytes (12.15)
       and with the stream offered every cycle (14.22), and the
       window-filling mix misses it at every stream load, because two
       engines set the rate (at spread leads, landed slots queue for them
       and keep the comparator's lanes); listed as misses
   * - M8
     - The 8-cycle latency takes 9 cycles as a plain registered chain.
     - minor
     - The landed-slot queue is bypassed, and forward reads are issued before
       the backward result.
     - test=cases
     - pass; 13.35 of 13.41 core cycles
   * - M9
     - The outline used the Liberty area of the macros (10,690 um2) instead of
       the LEF footprint (10,887 um2), and the south tier had no room for
       halos.
     - minor
     - Outline from the LEF footprints, with an 86 um south tier. It was
       planned at 223 x 149 um from the cell estimate and fixed at RTL freeze
       at 236.088 x 157.410 um from the synthesized area.
     - floorplan check
     - pass; 53.99% at the freeze's area, 54.76% today (run 16)
   * - M10
     - Registers on port paths had no skew bound, while sign-off holds them
       near the mean clock arrival.
     - minor
     - Port registers stay within 30 ps of the mean arrival.
     - sign-off timing, skew schedule check
     - pass; farthest port register 17.7 ps from the mean (mem_clk at SS,
       run 16 routed) against sign-off's 44.4 ps; sign-off's clock check
       passes on the hand-offs of runs 11 and 18
   * - C1
     - Matches waiting for stream bytes held every engine, while a landed slot
       that needed an engine held off the stream, so nothing could move.
     - serious
     - A waiting match gives up its engine and is dispatched again once ``Cw``
       passes the byte it needs or STREAM_END is set. A waiting floor lies
       within 80 bytes of ``C``, so it never holds the port.
     - test=stream, make model
     - pass; no error
   * - C2
     - The backward pass of a candidate that leads the stream could compare
       stream bytes that were not yet written.
     - serious
     - Every step, backward ones too, waits for ``Cw``. With STREAM_END set, a
       candidate at or beyond ``C`` is dropped at intake.
     - test=stream, test=age, make model
     - pass
   * - C3
     - The anchor is compared first, so a lone candidate with a long anchor
       cannot emerge within 8 cycles of landing.
     - serious
     - Fixed by the changed anchor rule. The anchor comparator compares each
       line as its beat is written, and the forward pass starts at the
       compared-up-to position, so the result follows the backward pass for
       any anchor length. The first item's own read of ``w0`` is made as
       the lane's context arrives (bf4800c), so the comparator is never more
       than one line behind beats that come in consecutive cycles.
     - test=cases at L = 1, 16, 17, 48, 96 and the longest in the first
       window, each at 64 start delays one core cycle apart
     - pass on f5a7adf: at most 12.41 of 13.41 core cycles for L = 1 to 191
       at every delay; c00e83b and f12703a missed at L = 96 at 8 of 64
       delays (14.38) and at L = 191 at 31 of 64 (29.40)
   * - A1
     - Candidate Y (offset 99,990, anchor of 120 bytes) lands while its beat 4
       needs the unwritten bytes 100,078 to 100,085. A comparison that waits
       at the staging write blocks the beats of slot X, which holds the stream
       off at 91,886, so the count stops at 100,078, the return FIFO fills and
       every read stops.
     - serious
     - The staging write never waits. The comparator compares only words below
       ``Cw`` and stops at the first that is not written. Its lookup is then
       short, and the engine walks the window itself, waiting for the stream
       as a forward wait that gives up its engine.
     - test=stream, make model (pipeline model with the comparator, and its
       variant whose staging write waits)
     - test=stream passes; the pipeline model has not been changed
   * - A2
     - An anchor of 4,000 bytes at offset 100,000 moved its floor to about
       104,000 after the backward pass, so its anchor bytes 100,704 to 100,959
       were overwritten before window 4 landed (count about 109,440).
     - serious
     - The floor is ``max(0, O - 64)`` until the first write-back and then the
       compared-up-to position at every park or wait. The comparator's
       progress within a window never moves it.
     - test=replay (anchors over several windows, stream at full rate, memory
       at 250 ns)
     - test=replay passes
   * - A3
     - The second window of a 300-byte anchor failed, and the parked match was
       sent with length 310 although its last 108 bytes were never compared.
     - serious
     - Comparisons count only in a window that lands without error. A failed
       window emits a parked match with the ``b + f`` it had at the park (202
       here), counted in ERR_TRUNC, also inside its anchor.
     - test=errors, test=reset_mem
     - test=errors and test=reset_mem pass
   * - A4
     - An anchor of 65,530 bytes with 6 bytes of backward extension reached a
       length of 65,536 at the anchor's end, and the 16-bit field sent 0.
     - minor
     - The length and address limits apply at the compared-up-to position. A
       match that reaches 65535 there is emitted with 65535, also inside its
       anchor.
     - test=cases (anchors near 65,535 bytes, long anchors near ``2^48``)
     - test=cases passes
   * - A5
     - With the anchor compared on the side, the comparator and the engine
       both read the words at the anchor's ends: 25 of 24 stream port cycles
       for a window-filling match with a 100-byte anchor, 28 without a kept
       word.
     - minor
     - The comparator keeps one word across consecutive lines and goes on
       past the anchor's end, so the engine reads only the words below the
       anchor: 22 of 24 window-filling at the worst alignment, 27 with returns
       interleaved at every beat, against 21 before the change.
     - test=workload, test=fill (figures before and after)
     - 11.67 candidate cycles against 11.25; window-filling 16.37
       against 16.43
   * - F1
     - The comparator followed the slot number, not the window, with one base
       register reloaded only when another slot's beat reached the head. A
       lone 300-byte anchor (``O`` = 100,000, ``A - W`` = 72) kept the base
       99,928 in its second window and compared line 0 with bytes 256 too
       early. After a mem reset a new candidate in slot 0 reused the old kept
       word, and an interleaved item was rotated by the other slot's base.
     - serious
     - Each window being compared has a lane with its own base, read from the
       pending-match table at the window's first beat. Each item carries its
       lane, and every item of a lane is dropped when the lane is freed at the
       lookup, so no item outlives its window. The update also checks the
       lane's ``next``. The kept word is known by its word number and is
       given up at the mem reset's pulse.
     - test=replay (lone 300-byte anchor), test=reset_mem (slot 0 reused),
       test=stalls (interleaved at every beat, bases differing mod 16)
     - test=replay, test=reset_mem and test=stalls pass
   * - F2
     - Cells and macros of about 21,065 um2 fill 56.7% of the frozen core,
       while the floorplan check required 54% within 0.5%.
     - serious
     - Not changed. The specification fixes the outline at RTL freeze, and the
       54% starting utilization applies to the freeze's area, which sized the
       outline. Later changes with their reasons add cells inside the same
       outline. The floorplan check judges utilization at the freeze's area
       and reports today's figure beside it, which the plan states.
     - floorplan check
     - floorplan check not run; the floorplan stage reports 57.3%
   * - F3
     - Near the top of the address space (``A`` in ``[2^48 - 32, 2^48 - 17]``
       with ``O`` mod 16 above ``A - (2^48 - 32)``) the first item is line 7
       and needs three words in two issue cycles. The engine's reads refuse
       the third, the lookup sees no progress, and ``match_valid`` comes at
       about cycle 15 against 8.
     - minor
     - The interface leaves this case out of the latency bound. Its outcome is
       unchanged, because a short lookup sends the engine back to its own
       walk.
     - test=cases (anchors in the last line below ``2^48``)
     - test=cases passes (outcome only)
   * - F4
     - The item steps wrote the position at issue + 3 and the latency table at
       issue + 2, so a replay whose last line issued in cycle 2 updated in the
       cycle of the lookup and was short.
     - serious
     - The compare takes its data from the macro outputs in the cycle after
       the read, and the update follows, so an item read in cycle 2 updates
       in cycle 4, before the lookup in cycle 5. That is not enough for a
       replay whose match ends in line 7. A replay is compared from line 0
       and its lane is loaded about two cycles after its first beat, so with
       beats in consecutive cycles the comparator stays two lines behind,
       where its main reads meet the beat writes two lines on in the same
       bank. Line 7 is then read in cycle 3 and updated in the cycle of the
       lookup, which dropped it. An update that meets its lane's lookup now
       goes to a late register in the comparator, and a replay's engine
       takes it in place of the lookup in its first cycle of CHECK, from
       registers only, so the lookup, the lane-line update and the bank
       addresses gain no logic (03b771c).
     - test=cases, latency run: lone replays whose match ends 200 bytes into
       the second window (line 6) and in line 7 of it, each at 64 start
       delays
     - pass on 03b771c: at most 12.38 of 13.41 core cycles for both replays
       at every delay; 3fae963 took up to 30.38 for the replay to line 7 at
       64 of 64 delays
   * - F5
     - The port budgets used the best alignment and left out the reads past a
       mismatch: at ``A - W`` = 64 with ``O`` of 15 mod 16 the stream banks
       need 22 of 24, and 27 with returns interleaved at every beat.
     - minor
     - Items of a lane whose unequal bit is set are dropped at the prepare
       step. The budgets are restated at the worst alignment (22 of 24, 27
       interleaved, about 18 typical), and the lane's context read takes one
       cycle of the pending-match table a window (3 of 12).
     - test=fill (worst alignment), test=workload
     - test=fill and test=workload pass (16.37 and 11.67)
   * - F6
     - The comparator's address was one more input of each bank's address
       select, at the end of the advance loop, which already missed by
       22.9 ps at SS in run 11.
     - minor
     - The comparator's registered address is merged with the write address
       first, so the engine request stays the last 2:1 select. The grant
       feeds the comparator's flops only.
     - timing of the synthesized netlist at SS
     - f5a7adf at SS without wires: staging address +216.1 ps against
       +210.7, stream address +214.5 against +238.3, advance copies +118.2
       against +56.2, which was a false path from the table read; quick
       placement: no comparator path left in the engine loop figure, which
       reads -13.7 ps on 227a00d and -66.0 ps on f5a7adf (+19.4 on 89795ca),
       on an engine request, with the quick placement moving such paths by
       more than 50 ps between netlists; placement with timing weights:
       engine loop -2.4 ps from the beat line through the stream claim on
       f5a7adf, +28.0 ps on an engine request on fd4de3d (run 23)
   * - F7
     - A fresh candidate whose items were dropped waits at ``A``, so its floor
       can lie about 8,064 bytes behind ``C``, against the interface's claim
       of 80 bytes.
     - minor
     - The engine no longer waits at the comparator's position. A short
       lookup sends it back to its own walk, so a wait comes only where the
       walk reaches ``Cw``, with its floor within 80 bytes of ``C``.
     - test=stalls, test=stream
     - test=stalls and test=stream pass
   * - F8
     - A stale item could update a slot that had been freed and taken again.
     - minor
     - Covered by the lanes of F1: a lane is taken only in the cycle after
       it was freed, and its items are dropped when it is freed.
     - test=reset_mem, test=stalls
     - test=reset_mem and test=stalls pass
   * - G1
     - With the window base clamped at 2^48 - 256, an anchor can start 160 to
       223 bytes into the window, so the first item can be line 5 or 6.
       ``A = 2^48 - 64``, ``O = 100,001``, ``L = 48`` and an unequal byte at
       ``A + 40``: line 7 is read only in cycle 3, the lookup in cycle 5 sees
       position 224, and the match leaves at about cycle 11 against 8.
     - minor
     - The lane reads its first item's ``w0`` into the kept word as soon as
       the context is loaded and the word is written, in a cycle with the
       issue register empty, so a first item in line 5 or 6 needs only its
       main read (c4d9455; made as the context arrives since bf4800c). The
       interface's exclusion stays at
       ``A >= 2^48 - 32`` (F3).
     - test=cases at ``A = 2^48 - 64`` (``O`` = 100,001, ``L = 48``, the
       unequal byte at ``A + 56`` so that the match is sent) and at
       ``A = 2^48 - 96`` (``L = 60``, unequal at ``A + 70``), both with
       ``O mod 16 = 1`` and 64 start delays
     - pass on f5a7adf: at most 12.40 of 13.41 core cycles at every delay
       for both; c00e83b missed at ``2^48 - 96`` at 13 of 64 delays (21.57)
   * - G2
     - The plan and the interface give the comparator the last place at every
       port and a four-entry queue that drops items, while the RTL claims
       each bank ahead of the engines and behind writes and keeps a mask of
       lines per lane that drops none.
     - minor
     - The plan (Macro port budgets, Items, Port order) and the interface
       (Where requests meet) state the order as built: writes, then the
       comparator's claims, then engine reads, each claim formed from its own
       memory's write, and a mask of lines per lane that drops no written
       line before the lane stops or is freed. The latency table holds with
       the claim, because the comparator's read of the last line in cycle 1
       blocks the engines only in that cycle and their first reads come in
       cycle 2. The loop timing was read again (run 23).
     - reading of the plan against the RTL; test=cases latency runs
     - done; latency at most 12.41 of 13.41 core cycles (f5a7adf)
   * - G3
     - A match that ends in its window still has the two lines after the
       unequal line read, since the unequal bit is seen four cycles after
       the item is prepared, so the stream port budget of the uniform mix is
       about 20 of 24 rather than 18.
     - minor
     - The plan restates the uniform mix's stream budget as about 20 of 24.
       Dropping the items at the issue would bring the update's result into
       the claims, which are on the path to the address pins, and would save
       at most one line, because the next line's read has gone ahead when
       the unequal bit lands.
     - test=workload
     - pass; 11.70 cycles a candidate (f5a7adf)
   * - G4
     - ``load_cancel`` is not gated by ``~load_idle``, so with every lane busy
       a release of lane 0 cancels a granted context read of lane 2, which
       keeps ``lane_loading`` and is never loaded; its engine walks the
       window by itself.
     - minor
     - The cancel is gated with ``~load_idle``, so only a context read under
       way is cancelled (dd7d9ae). It cost rate, never a result.
     - test=stalls, 128 groups of five windows returned in a set beat order,
       in which lanes 1 and 0 are freed in consecutive cycles while a fifth
       window's first beat takes lane 1, every result checked and every
       candidate sent within 100 core cycles of its last beat
     - pass on f5a7adf: the fifth window is sent 13 to 29 core cycles after
       its last beat. The cancel is not visible at the ports, and on
       c00e83b a copy of the bench that read the comparator's signals
       counted it 3 times in the run
   * - C4
     - Planned skew offsets of up to 150 ps cannot land within 15 ps of plan at
       both SS and FF, because clock-cell delay changes with the corner.
     - serious
     - Each offset is capped at ``15 (r + 1) / (r - 1)`` ps, with ``r`` the
       SS to FF delay ratio of the clock cells, measured at 1.631 after the first
       tree, so offsets stay within 62 ps.
     - skew schedule check
     - pass (run 22); three of four groups landed within 15 ps at SS and FF on the
       first tree, and the other macros missed by 64 ps (run 4). On run 11's
       hand-off every group lands within 15 ps at both corners (worst
       9.1 ps). Run 16's routed database, before the ECO's trim, misses with
       the other macros (32.7 / 12.4 ps) and the return writes (24.5 /
       21.7 ps), and run 18's hand-off with the loop registers (15.1 ps) and
       the return writes (25.9 ps, from 38 ps of clock wire to one return
       macro), both at SS. Run 22's third ECO round moved the roots of two
       return macros toward their pins, and every group lands within 15 ps
       at SS and FF (worst 11.8 ps, loop registers at FF)
   * - C5
     - A core reset of a few cycles between two reg_clk edges was missed by the
       register domain, CTRL was never sent again, and the core's ports never
       reopened.
     - serious
     - Each reset is held as a request to the other domains until they
       acknowledge it.
     - test=reset_core
     - pass
   * - C6
     - One stream count served both the intake checks and the stream reads, so
       either the checks lagged the port or an engine read a word in the cycle
       before it was written.
     - serious
     - The accepted count ``C`` serves the checks and the hold-off, and the
       written count ``Cw`` the engines. A word is written in the cycle after
       its transfer.
     - test=age, test=stream
     - pass

Rows A1 to A5 describe the changed anchor rule, which replaces the fix of M3
where they differ. The forward pass now starts at the compared-up-to position
instead of the anchor's first byte, and a failed window emits a parked match
inside its anchor instead of dropping it. A long anchor still parks like any
match, and a mismatch inside the anchor still drops the candidate.

The block keeps the whole 3% IR budget per rail. The limit is not shared inside
it, because it is one level, and its sources are the M9 supply pins. Sign-off
reads a static drop of 2.18% on VDD and 1.80% on VSS on run 11's hand-off, and
2.16% on run 18's.

Surviving mutants
-----------------

The mutant check of sign-off drew the same mutants on every commit of the
lane RTL from c4d9455 on, since the RTL has not changed since fd4de3d. On
af364b4 nine survived (draw numbers 15, 16, 26, 28, 95, 96, 97, 105 and
112), with 26 of 30 and 15 of 20 caught. Draw numbers move when a module is
edited, so each row below names the module, the line and the change, and
rows carried over from main's draw give this draw's number. Since af364b4:

* Three got bench cases written from the specification, apart from the
  RTL. 28 marks a beat's line in the wrong lane, and the
  ``stale line`` phase of ``test=stalls`` makes a lane compare such a line
  over a slot's old staging content. 96 makes lane 0 drop line 0 at almost
  every cycle, and a replay whose match ends in its second window then
  misses the latency bound in ``test=cases``. 112 leaves a free lane marked
  ready after a core reset, and the first lone candidate after each reset is
  now held to the latency bound in ``test=reset_core``.
* Five have a formal proof (``make formal``) instead of a test: 15, 16, 95,
  97 and 105. 105 holds one of the engine's landing-select copies, and the
  proof ``engine_after_copy`` holds all eight copies of that kind.
* 26 is left. In lane 2 it drops line 7 from the lines still to compare.
  That only sends the engine to walk the line itself, which gives the same
  result, and lane 2 is taken only while lanes 0 and 1 hold other windows,
  so the latency bound, which needs a lone slot, never applies. It moved
  ``test=workload`` from 11.70 to 11.73 cycles a candidate. No test or proof
  covers it.

The mutant check on 5ecf4bf (``signoff run --only
lock,design,bench,coverage,mutants``) catches 27 of 30 and 17 of 20 and
passes, with survivors 15, 16, 26, 95, 97 and 105. ``make formal`` passes
on af364b4 (six proofs, and the lost start enable fails as required), and
neither the RTL nor ``tests/formal`` has changed since.

The comparator's lane-line path was then restructured (30b5652, run 25), and
the draw moved. On ab4c096 it catches 26 of 30 and 15 of 20, which passes,
with survivors 0, 15, 16, 27, 95, 96, 98, 106 and 113. Numbers 15, 16, 96,
98 and 106 are the five that ``make formal`` proves above, and 27 is number
26 above. 113 is number 112 above, which ``test=reset_core`` no longer
catches on this RTL, and 0 (the stream word of a lane's position read as 2
where a line follows it) and 95 (one lane's release compared with the wrong
lane number) are new.

Of these four, 95 now has a bench case, the ``slot reuse`` phase of
``test=stalls`` (dca8f58). The mutant check on dca8f58 (``signoff run
--only bench,coverage,mutants``, RTL as on ab4c096) catches 26 of 30 and 16
of 20 and passes, with survivors 0, 15, 16, 27, 96, 98, 106 and 113, and
gives 17 of 17 bench items, 99.24% of lines and 98.53% of branches. 0, 27
and 113 have no test or proof. Their rows below, numbered in the ab4c096
draw, say why no port result or bound of the Tawny-MXE interface can show
them. For each we also applied the change by hand to a copy of the RTL
outside the repository and compared every change of ``cand_ready``,
``strm_ready``, ``match_valid``, ``match_data``, the AR channel and
``axi_rready`` with the unchanged RTL, cycle by cycle, in the bench runs
named in the row.

For 0 and 27 we then wrote checks of the anchor rule from the plan. Lanes 1
and 2 are taken only while lower lanes hold other windows, but such a
window uses no port, bank, engine, table cycle or comparator step once its
context is loaded and its other beats are held back in the memory. A
candidate behind it must then meet the latency bound of a lone candidate,
which needs the comparison to have reached its unequal byte by the lookup.
The ``held lanes`` phase of ``test=stalls`` checks this in 32 groups in lane
1 and 32 in lane 2, and catches 0. The lane 1 candidate lies at cache
address 1 to 16, so its comparison starts in line 0 or 1, and the stream
ends at its unequal byte in the first two stream words of line 2.

No bench case catches 27. In a window that meets the conditions of the
bound, the beat of line 7 goes straight to the prepare step, which the
change leaves intact, and lane 2 keeps line 7 waiting only under
contention, where no bound applies. A replay in lane 2 does keep line 7
waiting. A lone replay whose match ends in line 7 of its second window
missed the bound in any lane before the late update (row F4), and since
03b771c it meets the bound in lane 0, but no bench case yet puts such a
replay in lane 2.

ECO 1 closes this. The Tawny-MXE interface now states that windows whose
remaining beats the memory holds back are no contention once their contexts
have been read, so the bound holds with up to two of them open, and the
``held lanes`` phase of ``test=stalls`` in ECO 1's bench gains eight groups
in which two such windows hold lanes 0 and 1 and a replay whose match ends in
line 7 of its second window takes lane 2. On the patched RTL they take 11.58
to 12.38 cycles. With 27 applied by hand to a copy of the patched RTL
(lane 2's line 7 bit cleared in every cycle without a clear, release or
allocation, which is where the draw's mutated netlist of run 30 puts it),
all eight fail at 29.41 to 30.52 cycles against 13.41. Sign-off's mutant check of ECO 1
in run 33 draws the same 30 mutants on the patched RTL and catches 27, so it
catches 28 of 30 and 17 of 20, with survivors 15, 16, 96, 98 and 107, which
``make eco1-formal`` proves as before.

The comparator's position can be checked directly only from inside the
design. Sign-off's bench may not do that, and the mutant check simulates a
flattened netlist in which the comparator's registers keep no hierarchical
names, so this check runs outside sign-off. ``make monitor`` builds the
bench with a monitor bound into the design top (``tests/monitor``) and
repeats all twelve runs. At each lookup of a loaded lane it checks that
every byte below the lane's position is equal and that a position marked
unequal holds an unequal byte. If the comparator has been idle (no line
waiting in any lane and no item in the issue, compare or update step) in a
cycle after the lane's context load and after the beat of every line below,
the position must also have reached the first unequal byte, or else the
first byte whose stream word was not below ``Cw`` when its line's beat was
written, or the window end. We use the comparator's idle cycle instead of a
number of cycles, because the issue step has no age limit.

The mutant check on 25829f8 (``signoff run --only bench,coverage,mutants``,
RTL as on ab4c096) catches 27 of 30 and 16 of 20 and passes, with survivors
15, 16, 27, 96, 98, 106 and 113, and gives 17 of 17 bench items, 99.24% of
lines and 98.53% of branches. The bench figures are unchanged (11.70, 16.52,
206 and 12.41). ``make monitor`` on 25829f8 passes in all twelve runs. It
checked the position at 3,284 lookups and left 2,143 unchecked because the
comparator was still busy. With each change applied by hand to a copy of
the RTL outside the repository (the line of the row, limited to its lane
and line), it fails as given in rows 0 and 27 below.

113 has since been settled, and it stays without a test. The check
``check_anchor_load_after_clear`` of ``make formal`` must fail, and it does.
From zeros, with no beat in the two cycles after a clear, the changed
comparator asks for a stream word (``word_request``) in the second cycle
after a clear whenever the table's output word in the first cycle has the
fields of an early ``w0`` read. So no proof at the comparator's ports can
hold. In the block, that read claims one stream bank from the engines for a
cycle. After a core reset the engines are idle by then, but after a mem
reset an engine can be reading that bank, and its read then waits a cycle.
The word read into the kept word is the right one after a mem reset. After a
core reset it can be old data under a word number that the new stream
reaches only after the kept word is given up. Either way it is replaced or
given up before any item uses it, so no result changes. Since ECO 1 a mem
reset no longer clears the comparator, so in the patched design the extra
read follows only a core reset.

We applied the change by hand to a copy of the RTL of e2919fd outside the
repository and ran a copy of the testbench with probes. In 400 mem resets in
mid-traffic (two engines, interleaved returns, seed 5) the first 35 gave the
extra read 5 times, and at the 35th it held back engine 0's stream read, so
the same two matches left one cycle later than on the unchanged RTL. Both
runs passed. The later mem resets then met the traffic at other points, so
the runs were not compared beyond that one. No port result can show this, and the latency bound
cannot either. A lone slot's engine reads no stream word in the cycle of the
extra read unless the lost-slot pulse freed its lane before the engine's
lookup, and the unchanged RTL then misses the bound by itself. In 336 lone
candidates (anchors of 1 to 191 bytes, the mem reset pin falling at 14
times one mem_clk cycle apart from the window's first beat on) the match
came in the same cycle with and without the change, or the window was lost
in both.

That sweep also found a miss of the unchanged RTL of e2919fd. When the mem
reset pin falls 0.40 ns after the last R beat of a lone window, the window
still lands, but the lost-slot pulse comes 3 or 4 cycles after the landing and
frees the lane before the lookup. The engine then walks the window itself,
and ``match_valid`` rises 15.58 to 27.15 core cycles after the last beat
(24 rounds, anchors of 1 to 191 bytes) against the bound of 13.41. The
Tawny-MXE interface does not count a mem reset as contention, and it leaves
free only whether a beat in the crossing lands. ECO 1 keeps the lanes of
landed slots, and the mem reset latency phase of ``test=reset_mem`` covers the case (section Review
of the landed-slot rule).

On e2919fd ``make formal`` passes (six proofs, and both checks fail as
required, 8 min 41 s at two jobs). The mutant check there (``signoff run
--only coverage,mutants``, RTL and bench as on ab4c096) catches 26 of 30 and
16 of 20 and passes, with the same survivors 0, 15, 16, 27, 96, 98, 106 and
113, and gives 99.24% of lines and 98.53% of branches.

The late update of row F4 (03b771c) edits the comparator and the engine, so
the draw moved again. The check on 03b771c (``signoff run --only
lock,design,bench,coverage,mutants``) catches 27 of 30 and 17 of 20, with
one more proved equivalent, and passes. Its survivors are 15, 16, 27, 96,
98 and 107, where 107 is the engine's ``history_after_copy`` change that was
106 above. The draw of 03b771c has no control mutant above 110, so the
change that was 113 is not in it. It gives 17 of 17 bench items, 99.25% of
lines and 98.56% of branches, with the bench figures unchanged (11.70,
16.52, 206 and 12.41). ``make formal`` passes on 15a4771 (six proofs,
and the lost start enable fails as required). The proof
``engine_gate_test_enable`` now relaxes the engine's three new lookup
registers outside a seen lookup, as it does ``look_forward``, because with
the gate's test enable inverted the changed engine clocks them while idle.
``make monitor`` on 15a4771 passes in all twelve runs, with 2,834 lookups
checked and 2,716 left unchecked because the comparator was still busy. It
reads the lookup, not the late register, so the late update is checked only
by the bench.

Each proof reads the module and a copy with the change applied, made at run
time in ``build/formal``, and puts them side by side. The change is placed by
finding the line's text once in the source, with any run of white space
standing for any other, so that indentation and line wrapping can change. A
line that is not found exactly once fails the proof. Both copies start from
zeros, with every input shared and ``scan_en`` at 0. A flop behind the
engine's clock gate is taken as a flop on ``core_clk`` enabled by the gate's
enable, which is what the latch-based cell gives at zero delay. Yosys ``sat``
then proves by induction that no compared port differs in any cycle, together
with a stated relation between the two copies' registers: every register
matches, except those listed with the condition under which they must match.
Ports are compared in every cycle, except a read address or bank while its
valid is low, an engine's write-back context while its write-back is not
valid, the intake's context while its write is not valid and the
comparator's lookup fields without a hit. A ``check_`` entry must fail
instead, with a difference found on a path from zeros. It may lengthen the
base case beyond two cycles (``steps``) and list the registers that the
change is known to alter, so that the difference found is one at a port.

.. list-table::
   :header-rows: 1
   :widths: 6 16 26 20 24 8

   * - Number
     - Module
     - Line
     - Change
     - Test or proof, and what it assumes
     - Result
   * - 15
     - ``mxe_sram_64x256`` in ``u_pending``
     - ``.ce_in   (enable),``
     - chip enable held at 1, so the read data follows the idle address
     - ``pending_enable_on``: an engine whose context input differs in every
       cycle without ``start``
     - pass
   * - 16
     - ``mxe_clock_gate`` in engine 1
     - ``.SE (scan_en)`` of ``u_icg``
     - test enable inverted, so the engine clock runs in every cycle
     - ``engine_gate_test_enable``: the registers reloaded at a start, and
       the landing selects outside a line in flight, match while the engine
       is not idle
     - pass
   * - 26
     - ``mxe_anchor_check``
     - ``lane_lines[l] <= 8'd1;``
     - in lane 2, the enable of the prepare step's clear of line 7 held at
       1, so lane 2 keeps no line 7 waiting and compares it only when its
       beat goes straight to the prepare step
     - no test: a lost line only sends the engine to its own walk, which
       gives the same result, and lane 2 is taken only while lanes 0 and 1
       hold two other windows, so the latency bound, which needs a lone
       slot, never applies
     - survives on 2db4095, timing only (test=workload 11.73 against 11.70
       cycles a candidate)
   * - 28
     - ``mxe_anchor_check``
     - ``lane_lines[l][i] <= 1'b1;`` (beat)
     - a lane 2 beat of line 4 is marked in lane 3, so lane 2 loses the
       line and lane 3 has line 4 marked before its own beat is written
     - test=stalls, phase stale line: in 28 groups S stands at line 4 in
       lane 3 with its beat 4 held back while T's beats 0 to 4 take lane 2,
       and S's slot still holds a primer's line 4 that differs from S's
       stream at every byte
     - caught by test=stalls on 2db4095. Applied by hand, it sends S short
       in 14 of 28 groups, and all 28 pass unchanged
   * - 95
     - ``mxe_dispatch``
     - ``if (wake_now) begin``
     - ``waiting[i]`` cleared there
     - ``dispatch_wake_waiting``: a slot that an engine writes back or that
       lands is in neither slot list
     - pass
   * - 96
     - ``mxe_anchor_check``
     - ``lane_lines[l] <= '0;`` (stop)
     - in lane 0, the enable of the context load's clear of line 0 inverted,
       so lane 0 clears line 0 in almost every cycle, and a window that it
       compares from line 0 never moves
     - test=cases, latency run: a replay whose 375-byte anchor parks once
       and whose match ends 200 bytes into the second window, at 64 start
       delays
     - caught by test=cases on 2db4095. Applied by hand, it gives 28.40
       core cycles against the bound of 13.41 at all 64 delays, and 12.38
       unchanged
   * - 97
     - ``mxe_engine``
     - ``if (((state == IDLE) & start) | (stream_coarse[g] == stream_coarse_value)) begin``
     - ``start`` read as 1
     - ``engine_start_coarse``
     - pass
   * - 105
     - ``mxe_engine`` in engine 0
     - ``if ((state != IDLE) | (history_after_copy[p][g][k] == history_issue_after[k][p])) begin``
     - ``state != IDLE`` read as 0 for entry 0, group 7 and the second line
       in flight, so that copy stays at 0
     - ``engine_after_copy``, which holds the copies of all eight groups:
       every valid entry lies below the lines issued but not returned, each
       line in flight lands at the distance that this count gives, and an
       advance needs entries 0 and 1 valid
     - pass
   * - 112
     - ``mxe_anchor_check``
     - ``load_data <= 1'b0;`` under ``if (clear) begin``
     - value inverted, so the cycle after a clear marks a free lane ready
       with the fields of the table's last output word
     - test=reset_latency, run after test=reset_core in that entry: the
       first lone candidate after each core reset and each mem reset is held
       to the latency bound, for anchors of 1 to 191 bytes and the two at
       the top clamp, the longest at 64 delays, each after a plain match, a
       replay or a match below cache address 16
     - caught by test=reset_core on 7143bb9 (mutant check 26 of 30 and 17 of 20). Applied
       by hand, 11 of the longest anchor's 64 rounds after a core reset give
       up to 29.39 core cycles against the bound of 13.41, and 12.41
       unchanged. The rounds after a mem reset do not catch it
   * - 0 (ab4c096)
     - ``mxe_anchor_check``
     - ``line_first_word = line_at ? lane_next_word[l] : 2'd0;``
     - in lane 1, line 2 is taken to start in ``w2`` while the lane's
       position still lies in line 0 or 1, so the line waits for ``w2`` to be
       written instead of ``w0``
     - test=stalls, phase held lanes: in 32 groups a holder keeps lane 0
       with its first beat and holds back the rest, and Y at cache address 1
       to 16 takes lane 1 with its unequal byte in the first two stream words
       of line 2, which are the last written. Y is held to the lone latency
       bound. ``make monitor`` checks the lane's position at each lookup
     - caught by test=stalls on 25829f8 (mutant check 27 of 30 and 16 of
       20). Applied by hand, Y takes 18.12 to 21.37 core cycles against
       13.41 in all 32 lane 1 groups, and at most 12.39 unchanged.
       ``make monitor`` fails with it at the same 32 lookups, each at window
       byte 64, and passes unchanged
   * - 27 (ab4c096), 26 before
     - ``mxe_anchor_check``
     - ``lane_lines[l] <= 8'd1;``
     - as number 26 above: lane 2 keeps no line 7 waiting
     - ``make monitor``, outside sign-off. No bench case: lane 2 keeps
       line 7 waiting only under contention, where no bound applies, and
       the held lanes phase of test=stalls (32 groups in lane 2, unequal
       byte in line 7) passes with it
     - survives the mutant check on 25829f8, timing only. Applied by hand
       (line 7 of lane 2 cleared in every cycle without a clear, release or
       allocation), every bench run passes, and ``make monitor`` fails in 9
       of 12 runs at 41 lookups, each at window byte 224 in lane 2. On
       dca8f58 it gave test=workload 11.73 cycles a candidate against 11.70
       and test=replay 273 stream stall cycles against 206
   * - 95 (ab4c096)
     - ``mxe_anchor_check``
     - ``release_hit[l] = release_valid & (release_lane == 2'(l));``
     - lane 1's release compared with lane number 0, so a lookup of lane 1
       leaves that lane busy with its slot and its position, and a lookup of
       lane 0 frees lane 1 as well
     - test=stalls, phase slot reuse: in 8 groups X takes lane 0 with its
       first beat and its other beats are held back, Y takes lane 1 and ends
       at an unequal byte at window byte 68 to 135, and Z then takes Y's slot
       while X still holds lane 0, with its unequal byte at window byte 194
       to 245
     - caught by test=stalls on dca8f58 (mutant check 26 of 30 and 16 of
       20). Applied by hand, Z ends at Y's unequal byte in all 8 groups (7
       wrong matches and one DROP_ANCHOR), and all 8 pass unchanged
   * - 113 (ab4c096), 112 before
     - ``mxe_anchor_check``
     - ``load_data <= 1'b0;`` under ``if (clear) begin``
     - as number 112 above
     - no test: ``check_anchor_load_after_clear`` shows the comparator
       asking for a stream word in the second cycle after a clear. After a
       mem reset that claim can hold back an engine's stream read by a
       cycle, which only delays a match. The free lane marked ready is
       cleared at its allocation before any use, and the kept word it loads
       is replaced or given up before any item uses it
     - survives on e2919fd (mutant check 26 of 30 and 16 of 20), timing
       only. The check fails as required there. Applied by hand, the 35th of a run of mem resets in
       mid-traffic moved two matches a cycle later, with the same data
   * - none (main's 29)
     - ``mxe_intake``
     - ``assign c_wide = (c_address > 48'd16) & (c_offset > 64'd16);``
     - ``c_offset[62]`` read as 0
     - ``intake_wide_offset``: stream counts below 2^62 - 4096. Below it such
       an offset is dropped as malformed.
     - pass

On main this change is number 104 and names no loop index. Its mutated
netlist there puts it on one group's
copy of entry 0 for the second line in flight (``k`` = 1), and the proof
freezes all eight such copies, which covers it. That copy only matters when a
returning line lands in entry 0 in a cycle in which the queue shifts. The
second line of a pair lands there only if both lines were issued with nothing
held beyond the head, and then entry 0 is itself still in flight, so no step
can shift the queue in that cycle. The proof states this with the queue's
counts: every valid entry lies below the lines issued but not returned
(``history_ahead`` less the lines in flight), each line in flight lands at
the distance that this count gives, and an advance needs entries 0 and 1
valid. These invariants are proved with the rest. We also ran the same proof
once, outside ``make formal``, on copies frozen for entry 1 and the first line
in flight, which lands there in most shifting cycles. It is not proved (the
step breaks ``history``), so the invariants do not hide a change that matters.

On this branch the same change is number 105. Its mutated netlist of
af364b4 places it on the copy of group 7 (``history_after_copy[0][7][1]``),
one of the eight that the proof freezes. Each copy selects for its own group
alone, so holding one copy changes a part of what holding all eight changes,
and ``engine_after_copy`` covers it. We also ran the proof once, outside
``make formal``, with only that copy frozen and the other seven matched, and
it passes (5.6 minutes).

``make formal`` also runs ``check_lost_start_enable``, which drops ``start``
from the engine's clock-gate enable, and must fail. It does, with a path from
zeros on which the ports differ, so the comparison does see a change that
reaches a port.

The proofs rest on these facts about neighbouring units, which are not part
of any proof. We read each again on the RTL of 89795ca, and each still holds.

- The read arbiters use an engine's read address or bank only with its valid
  (``mxe_read_arbiter``: requests, grants and the address select are all
  gated by the valids).
- The dispatcher takes write-back fields only from an engine whose write-back
  is valid (``mxe_dispatch``, write-back select).
- The engines are the only readers of the pending-match table's read data,
  and the dispatcher raises ``engine_start`` only in the cycle after a
  granted table read (``engine_start`` is registered from ``dispatch``). In
  that read cycle the table is enabled in both versions, so both hold the
  same word at the start (``pending_enable_on``).
- The pending-match table writes the intake's context only with its grant,
  and no other unit reads it (``intake_wide_offset``).
- The stream count starts at 0 and grows by at most 16 bytes a cycle, so it
  stays below 2^62 - 4096 for more than eight years at 1.125 GHz. This bound
  in time is not proved (``intake_wide_offset``).
- Each slot is in one place at a time, so a slot that is written back or
  lands is in neither slot list. This is checked by the Murphi model of the
  dispatch pipeline and not proved on the RTL (``dispatch_wake_waiting``).
- ``scan_en`` is 0 in functional operation. In shift mode number 15 would
  hold the engine clock off while ``scan_en`` is 1, and the scan shift
  simulation of the netlist would see it, but that simulation is not run on
  mutants (``engine_gate_test_enable``).

Review of the landed-slot rule
------------------------------

After release 1.1 a probe of the bench found the miss described above: a mem
reset pin falling 0.40 ns after the last beat of a lone window let the
lost-slot pulse free that slot's comparator lane after it had landed, so the
match came 15.6 to 27.2 core cycles after the last beat against 13.41. The
plan now says which slots a mem reset ends and when (Tawny-MXE plan, sections
Resets and Changes after release), and the change is made as ECO 1 on release
1.1's database. Rows L1 to L5 are the cases of the plan's review of the rule.
One fresh reviewer then read the detailed change and the requirements against
the RTL with the patch applied, and gave E1 and E2. The reviewer worked L1 to
L5 through the patched RTL line by line and found that it does what each fix
says, and also ran three probes of its own on the patched RTL (48 resets 0.40
ns after a last beat, worst 12.38 cycles against 27.19 unpatched; resets at 64
points 0.25 ns apart from a window's first beat; four lanes held by lost
slots). The bench results below are from ``test=reset_mem``, which gains two phases,
mem reset latency and mem reset cases, run by ``signoff run
signoff/tawny_mxe_eco1.toml --only bench`` on the ECO's patched copy, and by
``make eco1-release-bench`` on release 1.1's RTL with the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Result
   * - L1
     - Slot 7's last beat is popped in the cycle before the synchronised mem
       reset stops the read side and reaches staging after the pulse. The
       pulse ends slot 7 as not landed, the write then lands it, and it is
       dispatched against a new owner's context or freed twice, and ARID 7 is
       reused in flight.
     - serious
     - The core stops popping in cycle ``s``, writes a beat popped in ``s - 1``
       in cycle ``s`` and gives the pulse in ``s + 2`` (plan, Resets), so every
       popped beat is written and marked in its lane first. Unchanged RTL; the
       ECO keeps the lane.
     - test=reset_mem, mem reset latency phase (pin at 14 mem_clk points from
       the first beat and 0.40 ns after the last, 6 anchors, outcome, counters
       and ARID reuse)
     - pass on the patch, worst 12.41 cycles; release 1.1 fails 12 of 90
       rounds (15.79 to 27.39, run 31)
   * - L2
     - Slot 5 landed, parked and sent the read of its next window, which a mem
       reset drops. Taken as landed, it is never freed and its floor stops the
       stream port.
     - serious
     - Landing belongs to the current window. The push of the next read sets
       the slot's expected bit, so the pulse ends it and the parked match is
       emitted as extended so far. Unchanged RTL.
     - test=reset_mem (long anchor lost), test=reset_mem, mem reset cases (replay read in
       the memory and held at the AR port, with ERR_ADDR and a stream word and
       candidate in the first open cycle)
     - pass
   * - L3
     - With AR stalled, candidate A's read is still held in the core when a mem
       reset empties the request queue; A is dropped although its read was
       never sent, or sends it later on an ID given to a new candidate.
     - serious
     - Only a push into the request queue makes a slot expected, so a read
       held in the core is pushed after the ports reopen. Unchanged RTL.
     - test=reset_mem, mem reset cases (request queue full, 14 accepted: the oldest 9
       dropped, the last read after reopening)
     - pass
   * - L4
     - Slots 3, 4 and 9 are parked with the output FIFO full when a mem reset
       ends them. Freed at once, slot 3 takes a new candidate's context before
       its early match is read out.
     - serious
     - A lost slot is freed only when its engine's outcome is taken (drop
       counted or match in the output FIFO). Unchanged RTL. Its lane is freed
       earlier, see E2.
     - test=reset_mem, mem reset cases (three parked, ``match_ready`` low for 400 cycles,
       each early match exact)
     - pass
   * - L5
     - ``axi_arvalid`` and ``axi_rready`` stay high for up to three mem_clk
       edges after ARESETn falls, and ``cand_ready`` and ``strm_ready`` likewise
       after ``core_rst_n``.
     - minor
     - No change at the time. The interface gave the edge at which each port
       falls and said that the fabric holds RVALID and ARREADY low in reset.
       Superseded by P2 below.
     - every mem reset run: the memory model drops RVALID and ARREADY at the
       pin, no AR or R transfer at an edge with ARESETn low, ``axi_arvalid``
       low until an edge with ARESETn high
     - pass
   * - E1
     - The comparator's formal harness still connected ``mem_lost``, so with
       the port removed ``check_anchor_load_after_clear`` stopped on
       elaboration. With the port taken out there, the check no longer found
       its path from zeros in three steps, because the clear now comes a cycle
       after the registered reset.
     - serious
     - The ECO patch takes the input out of the harness and gives the check
       four steps.
     - ``make eco1-formal``
     - six proofs pass, both checks fail as required
   * - E2
     - The rule frees a lost slot and its lane after its outcome. In the RTL
       the lane is freed at the lookup four cycles after the failed landing's
       engine start, so with the output FIFO full it is freed before the match
       enters it.
     - minor
     - No change. The lane belongs to a window of a slot that is still held,
       no beat of that slot can arrive by then, and the lookup drops the
       lane's items. The plan states that a lost slot's lane is freed at its
       lookup and the slot when its outcome is taken.
     - test=reset_mem, mem reset cases (three parked, and lanes held by lost slots
       followed by lone candidates within the bound)
     - pass

The runs also showed what the interface leaves open. STATUS counted 10 live
slots with 14 candidates accepted in the queue-full case, because four sat in
the intake's check stages, so that check was dropped. The interface gives no
request queue depth, so the queue-full case checks the order of the dropped
candidates rather than their number. No run covers a core reset during or
right after a mem reset, a context read in flight at the pulse, or the kept
word at a mem reset.

Faults found after release 1.2
------------------------------

Simulation probes of release 1.2 at the ports found four faults, each against
a rule that the interface already stated, and the bench run that tests the
fourth found a fifth mismatch in the interface text. P6 is a review of the
mend of the fourth. Each of the four faults
has a bench check that failed on the RTL of 6356642 before its fix. The fixes are laid
out in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test and result
   * - P1
     - Stream at ``C = 16384``, candidates at ``O`` = 0, 1 and 63 whose bytes
       have been overwritten: they take slots, read windows and give three
       false matches, because the intake's young test took "C below 8192" or
       "C mod 8192 at most 8128" for ``C <= 8128``.
     - serious
     - Both terms must hold (``mxe_intake``).
     - test=age, ages below offset 64 at ``C = 8144`` and ``16384``: pass
   * - P2
     - A mem reset of exactly two mem_clk cycles with an AR on offer and a
       subordinate that leaves reset ready: ``axi_arvalid`` is high at edges 1
       and 2 with ARESETn low, the AR is taken at the first edge after the
       rise while the master's synchronised reset still clears its count, the
       count wraps to 63 and no AR is issued again.
     - serious
     - ``axi_arvalid`` is the offer register gated by the pin and by the
       synchroniser's release, and the transfer is counted from the
       register (``mxe_axi_read``). The interface now says that AXI4 lets
       ARREADY take any value in reset.
     - test=reset_mem, 20 resets of two mem_clk cycles at five phases,
       ARREADY high or low in reset: pass
   * - P3
     - Memory at 4 us, stream offered every cycle, fresh and aged candidates
       alternating: once the request queue is full an aged candidate waiting
       in stage B or C holds ``strm_ready`` low for about 4,300 cycles.
     - serious
     - Every drop check is taken from stage A's registers and moves with the
       candidate, and a stage whose candidate will be dropped leaves the
       hold-off (``mxe_intake``).
     - test=age, age drops behind a full queue: pass (one cycle of hold)
   * - P4
     - Lone candidates at window base 0 with ``A`` below 64 whose match ends
       in line 7 come up to 28.8 ns after the last beat against 11.92 ns,
       because a fresh match did not take the comparator's late update.
     - serious
     - The engine's lookup registers take the late update, and a fresh match
       reads it from there (``mxe_engine``). That left ``A`` of 17 to 63 with
       the match ending in lines 4 to 7 one cycle over the bound, because the
       lane trailed its beats by two lines and its last reads delayed the
       engine's backward pass. A beat of the lane's own window now waits one
       cycle for the lane's main read on its bank (``mxe_stage_write``,
       ``mxe_anchor_check``, see P6).
     - test=cases, latency at window base 0: pass, worst 12.56 core cycles
       against 13.41
   * - P5
     - A mem reset of two mem_clk cycles: ``cand_ready`` and ``strm_ready``
       are still high in the first core cycle after the pin rises, because
       the core's ports close through the crossing's synchronisers 4.4 to
       6.9 ns after the fall, while the interface said that a transfer in the
       first cycle after a reset waits.
     - minor
     - No RTL change. The interface states when the core's ports fall after a
       mem reset (at most 8.6 ns after the pin falls, also when the pin has
       risen by then).
     - every mem reset run: ports closed from 8.6 ns after the fall: pass
   * - P6
     - A review of the hold on a window's own beats (592e68b) found: (a) a
       last beat popped just before a mem reset and held once was written in
       the cycle of the lost-slot pulse, which comes one cycle after the
       return FIFO closes when the request queue's write count also reads 0,
       and its slot was reported lost (shown in a unit run of the FIFOs and
       stage writer); (b) a held beat delays every beat behind it, so the
       crossing term of the latency rule could be exceeded by up to three
       core cycles (up to 5.04 ns for last lines in test=cases, against
       4.81); (c) the hold follows the main read's go, which puts the stream
       buffer's write registers on paths to the staging, return FIFO and
       pending-table macro pins; (d) the cap of three counts beats between
       two first lines for all windows, so it is an average a window; (e) the
       pipeline model still gives the beat write its bank first, and review
       case A1's rule that the staging write never waits no longer holds as
       written.
     - minor
     - (a) A last line never waits (7de1fc5), so the pulse never meets one.
       (b) and (d) The interface and the plan state the crossing with up to
       three waits and the cap as between two first lines. (c) No change:
       at run 35's clock-tree stage the worst path from the stream write had
       49.6 ps of slack at SS; deciding the hold from the claim alone would
       take the stream write off these paths. (e) A1 still holds, because a
       beat waits only in a cycle in which the comparator's read goes, and
       that read never waits for ``Cw``; the pipeline model was not changed.
     - every bench run passes; make monitor passes; a unit run of the FIFOs
       with 7de1fc5's stage writer lands the slot of (a)

