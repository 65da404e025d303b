Run 35: release 1.3 again, with the latency fix at window base 0
=================================================================

Run 34 laid out release 1.3 with three of the four faults of release 1.2
mended. The fourth, the latency bound at window base 0, stayed one core cycle
over for anchor addresses 17 to 63 whose match ends in lines 4 to 7. Run 35
lays out the RTL that mends it, with the views check and the ECO skew repair
changed after run 34.

The failing case
----------------

``test=cases`` (commit e1cd223) failed on run 34's RTL (9edc167 and 42705d8):
13 of 40 lone candidates at window base 0 over the bound, worst 14.39 core
cycles against 13.41. A trace of the anchor comparator and the engine for
``A = 32``, ``L = 160``, the unequal byte at 192, showed the cause. The lane
was ready four cycles after its window's first beat, with lines 1 to 3
written. Trailing the beats by two lines, its main read met the beat write
on the same staging bank at every third cycle (lines 1, 3 and 5 against
beats 3, 5 and 7), and it read lines 5, 6 and 7 in the engine's start cycle
and the two after it. Those reads took a staging bank and both stream banks,
so the engine's backward reads were granted only in cycles 2 and 3, its two
backward steps came in cycles 5 and 6, and ``match_valid`` rose in cycle 9.

The mend (592e68b, 7de1fc5): a beat of the comparator's own window on the
bank of its main read waits one cycle. The stage writer does not pop the
return FIFO, whose register files keep the beat on their outputs, and writes
it in the next cycle. Beats of other windows still go first, at most three
beats wait between two first lines, and a last line never waits. The lane
then reads each line in the cycle after it lands, and the engine's first reads
find the banks free.

.. code-block:: text

   test=cases before (42705d8)  LATENCY window base 0, anchor at address 32, ...: worst 14.39 core cycles, 5 of 14 over the bound of 13.41
   test=cases after (7de1fc5)   LATENCY window base 0, anchor at address 32, ...: worst 12.36 core cycles, 0 of 14 over the bound of 13.41
                                LATENCY window base 0, anchor at address 0, ...: worst 12.56 core cycles, 0 of 16 over the bound of 13.41

A hold for beats of every window (the first form of 592e68b in a scratch
build) lowered the uniform rate to 12.30 core cycles a candidate, so beats of
other windows go first. A review of the change (review row P6) found that a
held last beat could meet the lost-slot pulse of a mem reset; 7de1fc5 keeps a
last line from waiting. The bench's figures on 7de1fc5 (``signoff --only
design,bench,coverage,mutants``): candidate 11.79, idle 11.21, full 13.48,
fill 16.45, fill idle 14.66, fill full 18.16, latency 12.56; coverage 99.26%
of lines and 98.58% of branches; mutants 27 of 30 and 17 of 20. Mutant 27
(a stuck bit of a lane's line mask at allocation) survives: a bench phase of
slow beats over reused slots (ed340b9) does not catch it, since with one or
two windows receiving its port logs equal the design's, and with three or
more it only moves when matches leave, where the interface sets no bound.

The layout run
--------------

Run 35 is ``make signoff THREADS=12`` in a clean clone of 7de1fc5 with an
empty build, started at 11:33 (an earlier start at 592e68b was stopped in
placement when 7de1fc5 changed the RTL). The clone was moved to 7be2990
before the ECO stages began, for the new skew repair, and to later commits
that change only documents and the bench before its sign-off.

.. code-block:: text

   synthesis     cells 79713, flops 10852
   placement     setup WNS -7.3 ps, TNS -16.2 ps at SS, func (u_stream.ram1 into u_anchor.update_differ)
                 staging read slack 203.5 ps, engine loop slack 20.9 ps
                 placed cells 81838 (9115 buffers), cell area 11072.0 um2
   clock tree    setup repair to -23.1 ps on its estimate (engine 1 clear_copy, from the comparator's slot compare)
   global route  setup repair to +4.4 ps, hold to +10.2 ps
   route         Router violations: 0 (41 min 33 s, peak 34.0 GB)
   ECO round 1   core_clk skew 55.5 ps SS on the extracted wires; mem_clk 68.3 ps: two leaves 69 to 70 ps of
                 wire from their driver moved to a new driver among them; route attempts 1 and 2 stopped on
                 DRT-1231, attempt 3 routed
   ECO round 2   mem_clk 66.1 ps: six more leaves moved; routed at the first attempt
   ECO round 3   core macro unit 1 (35.1 ps from plan) tapped one level up, predicted 10.4 ps; return writes
                 units 1 and 2 moved toward their pins, predicted 16.4 and 15.0 ps

Own clock check on the hand-off (``scripts/check_clock.tcl``):

.. code-block:: text

   PASS ss core_clk skew among 9926 unscheduled flops 62.1 ps (222.2 to 284.3, mean 249.5), limit 80
   PASS ss mem_clk skew among 831 unscheduled flops 58.3 ps (104.3 to 162.5, mean 130.9), limit 80
   PASS ss staging_macros 2 pins at -2.8 to -1.7 ps from the core_clk mean, plan 0, worst 2.8 from plan, limit 15
   PASS ss core_macros 7 pins at -10.1 to 6.8 ps from the core_clk mean, plan 0, worst 10.1 from plan, limit 15
   FAIL ss return_writes 4 pins at -8.0 to 15.2 ps from the mem_clk mean, plan 0, worst 15.2 from plan, limit 15
   PASS ff core_clk skew among 9926 unscheduled flops 61.0 ps (141.5 to 202.5, mean 166.1), limit 80
   PASS ff return_writes 4 pins at -12.6 to 8.2 ps from the mem_clk mean, plan 0, worst 12.6 from plan, limit 15

Sign-off of the hand-off:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.011352 ns, u_request.read_gray[3]/QN to u_return.write_gray[2]/SI; 26 of 22954 endpoints miss
         fail hold/shift/FF: -0.011352 ns, the same path; 1 of 22954 endpoints miss
   ERROR ir, sdc, exceptions, clocks, constrained, routing (rules): openroad exited with -15
   SIGNOFF FAIL tawny_mxe (not signed off): 20 passed; failed: routing, ir, slack, clocks, sdc, constrained, exceptions, record; open: goals

The six errors are our own doing: a memory guard started for this run killed
every OpenROAD session outside the run's clone when less than 7 GB was free,
and at 15:46, with ECO round 4 routing in a copy of the build, that took
sign-off's own sessions. They have no result for this hand-off. Bench,
coverage, mutants, gatesim (24 of 24), equivalence, crossings, DRC, LVS,
power and the corners passed. Other hold misses at FF are four ``axi_rdata``
inputs into ``u_axi.beat_data`` (-3.5 to -5.3 ps). Round 3 moves clock cells
after round 2's hold repair and keeps the data inputs out of its own, and
rounds 1 and 2 had moved eight mem_clk leaves earlier.

ECO round 4 (``flow/9_eco4.tcl``, a46b9d0) repairs hold on every path of round
3's extracted hand-off with the setup margin kept. It ran in a copy of run
35's build (``make eco THREADS=12`` from a clean clone of a46b9d0 with that
build), which remade only the new stages: round 3's hand-off in ``eco3/``,
then round 4. The repair inserted 50 hold buffers (worst hold 10.3 ps on its
own reading), legalisation touched 50 cells and 100 nets were routed again,
at the first attempt (0 violations), and the finish stage read worst setup
+5.9 ps and hold +20.1 ps.

The clone was then moved to bd530da, ``signoff/pending`` lost its two hold
rows by hand (as the next commit does), and ``signoff run
signoff/tawny_mxe.toml --record`` ran on the new hand-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing, ir, clocks, sdc, constrained, exceptions, drc, lvs, gatesim (24 of 24), mutants (27 of 30, 17 of 20), ...
   OPEN  goals        2 of 3 items passed: bench_fill_candidate_cycles 16.45 (at most 12), on its pending row
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tawny_mxe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35 with ECO round 4
   * - setup func SS / TT / FF (ps)
     - +6.4 / +167.1 / +197.0
     - +5.9 / +152.2 / +199.3
   * - hold func SS / TT / FF (ps)
     - +34.2 / +20.7 / +10.2
     - +29.5 / +22.5 / +10.3
   * - hold shift SS / TT / FF (ps)
     - +23.8 / +20.5 / +10.2
     - +19.2 / +17.3 / +10.3
   * - cells after synthesis / at hand-off
     - 79,608 / 92,102
     - 79,713 / 92,885
   * - core_clk insertion SS / FF (ps)
     - 319.1 / 229.1
     - 283.7 / 201.9
   * - core_clk skew SS / FF (ps)
     - 88.5 / 80.2
     - 61.6 / 60.5
   * - mem_clk skew SS / FF (ps)
     - 40.2 / 38.4
     - 58.5 / 56.9
   * - worst schedule group from plan SS / FF (ps)
     - 22.4 / 19.3 (staging macros)
     - 15.0 / 12.7 (return writes)
   * - hold buffers, SLVT
     - 7.58%, 9.23%
     - 7.68%, 9.55%
   * - IR drop VDD / VSS, power
     - 2.17% / 1.80%, 92.9 mW
     - 2.17% / 1.80%, 92.9 mW

Own checks on the hand-off (``make checks THREADS=12``): shift exceptions
(164 endpoints), cells (hold buffers 7.68%, SLVT 9.55% of 92,885), routing
(1,241 free M7 tracks), scan shift (16 chains) and xcheck pass; the clock
check fails on one group, the return FIFO's write clocks, 15.0 ps (as
printed) from plan at SS against 15 (12.7 ps at FF). ECO rounds 1 and 2 moved
eight mem_clk leaves earlier (mem_clk skew 68.3 ps before, under the limit of
80 but over the repair's target of 60), which moved the mem_clk mean; round
1's move landed about 14 ps earlier than its prediction.

Slack in run 35's sign-off (ps, extracted): setup func SS / TT / FF +5.8 /
+151.1 / +199.2; hold func +27.1 / +6.0 / -11.4; setup shift +3,874.7 /
+4,120.5 / +4,252.3; hold shift +19.3 / +6.0 / -11.4.

``make views THREADS=12`` and ``make views-check THREADS=12 -j4`` on the same
hand-off: pins, abstract, pin order and M7 openings pass, and every port
passes at SS and FF in both modes (``mem_rst_n`` to ``axi_arvalid``: block
105.2 ps, model 119.8 ps at SS; 53.3 and 60.0 ps at FF). The layout picture
(``runs/layout.png``) showed this hand-off until round 5. Not run on it: the
integration figures of ``scripts/integration_figures.tcl``.

ECO round 5
-----------

Round 4's hand-off left one own check failing, the return FIFO's write clocks
at 15.0 ps (as printed) from plan at SS. A probe of that hand-off's clock
arrivals (extracted, SS) found the cause in one unit: ram0's write clock root
sat beside its tap at (136.4, 155.8) um, 37.9 um from the macro's pin at
(98.8, 156.1) across ram1 and ram2, and its output wire took 29.4 ps against
2.4 to 3.4 ps for the other three units, whose roots sit within 5 um of their
pins. The tap net already runs along the same rows to a mem_clk leaf 12 um
past that pin. The register file's write clock launches no path, and its
write pins had 502 ps of setup slack at SS.

``flow/9_eco5.tcl`` (0a18631) moves the root of a macro unit more than 12 ps
from plan and more than 20 um from its pin to the rows outside the macro edge
that carries the pin, and changes nothing else. ``make eco THREADS=12`` in a
clean clone of 0a18631 with a copy of the build after round 4 remade round
4's hand-off in ``eco4/`` (finish stage only), then round 5 and the hand-off:

.. code-block:: text

   Skew group return_writes unit sched_return_writes_0: 15.0 ps from plan extracted (SS +15.0, FF +8.1), root 37.9 um from its pin
   Skew group return_writes unit sched_return_writes_0: root to 98.980 156.060, predicted 9.1 ps from plan (SS +9.1, FF +2.2)
   ECO: sched_return_writes_0 legalized at 101.034 156.060
   ECO: 1 moved cells, 2 nets to route again
   route attempt 1: 0 violations (22 min 43 s, peak 33.2 GB); finish stage worst setup +5.8 ps, hold +20.5 ps

The unit landed at -3.1 ps at SS and -9.6 ps at FF (probe of the extracted
hand-off), 18 ps earlier than before where the placement estimate had
predicted 6; the prediction decides nothing in this round.

Own checks on the round 5 hand-off (``make checks THREADS=12``): all pass.

.. code-block:: text

   PASS ss core_clk skew among 9926 unscheduled flops 62.1 ps (222.2 to 284.3, mean 249.5), limit 80
   PASS ss mem_clk skew among 831 unscheduled flops 58.5 ps (104.3 to 162.8, mean 130.7), limit 80
   PASS ss loop_registers 38 pins at -32.0 to -22.9 ps from the core_clk mean, plan -25, worst 7.0 from plan, limit 15
   PASS ss staging_macros 2 pins at -2.8 to -1.7 ps from the core_clk mean, plan 0, worst 2.8 from plan, limit 15
   PASS ss core_macros 7 pins at -10.1 to 6.8 ps from the core_clk mean, plan 0, worst 10.1 from plan, limit 15
   PASS ss return_writes 4 pins at -7.8 to -3.0 ps from the mem_clk mean, plan 0, worst 7.8 from plan, limit 15
   PASS ff core_clk skew among 9926 unscheduled flops 61.0 ps (141.5 to 202.5, mean 166.1), limit 80
   PASS ff mem_clk skew among 831 unscheduled flops 56.9 ps (68.7 to 125.6, mean 92.2), limit 80
   PASS ff return_writes 4 pins at -12.8 to -9.4 ps from the mem_clk mean, plan 0, worst 12.8 from plan, limit 15
   PASS check_shift_exceptions: 164 endpoints of 6 hold exceptions: 34 synchroniser first stages, 130 scan flop D pins
   PASS hold buffers 9295, 948.4 um2 of 12341.4 um2 standard-cell area (7.68%), limit under 10%
   PASS SLVT cells 8875 of 92885 (9.55%), limit 25%
   PASS 1241 free M7 tracks (every 3) carry no signal wire
   PASS scan_shift: 16 chains, 164 exception endpoints held unknown
   PASS xcheck: no unknown control output in 1012 samples
   PASS own checks

Sign-off of the round 5 hand-off (``signoff run signoff/tawny_mxe.toml
--record`` in that clone at 7a06318, whose ``signoff/pending`` no longer has
the return writes row):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing, ir, clocks, sdc, constrained, exceptions, drc, lvs, gatesim (24 of 24), mutants, ...
   OPEN  goals        2 of 3 items passed: bench_fill_candidate_cycles 16.45 (at most 12), on its pending row
   SIGNOFF OPEN tawny_mxe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack (ps, the worse of the register and output items): setup func SS / TT /
FF +5.8 / +150.9 / +199.3 (FF: ``mem_rst_n`` to ``axi_arvalid``); hold func
+29.5 / +22.7 / +10.3; setup shift +3,875.4 / +4,120.5 / +4,252.6; hold
shift +20.0 / +17.5 / +10.1. Slew worst 268.2 ps at SS; IR drop VDD 2.17%,
VSS 1.80%; power 92.9 mW. ``runs/signoff.csv`` is this run's record, and
``runs/layout.png`` is this hand-off.

``make views THREADS=12 -j4`` and ``make views-check THREADS=12 -j4`` on the
round 5 hand-off: pins, abstract, pin order and M7 openings pass, and every
port passes at SS and FF in both modes, with model differences of 0.0 ps
(``mem_rst_n`` to ``axi_arvalid``: block 105.2 ps, model 119.8 ps at SS;
53.3 and 60.0 ps at FF). ``scripts/integration_figures.tcl`` at SS and FF
(``PORT_REFERENCE=extracted``) wrote ``runs/r35_integration_figures.txt``,
whose insertion delays, mean arrivals and port slacks are now those of the
Tawny-MXE integration notes.

A first start of ``make views-check`` in this build at ``THREADS=8`` began
synthesis again, since every stamp holds ``THREADS``, and was stopped within
two minutes. The synthesis netlist was not rewritten, the two side files it
had rewritten were equal to round 4's, and the synthesis stamp was restored
from round 4's build; the check then ran at ``THREADS=12``.


Rate over seeds
---------------

The rate figures above come from one draw each. The bench at 3dd1042 runs
every rate workload eight times, each from a seed derived from ``+seed`` and
the figure's name, and gives the worst. It also adds the uniform mix at 8
bytes a core cycle with leads spread from 0 to 2048 bytes
(``candidate_spread_cycles``, 1,200 candidates a repeat, the rate between
candidates 200 and 1,100). Sign-off's bench run (``+seed=1``, seeds 1001 to
1008):

.. code-block:: text

   RATE candidate_spread_cycles: lowest 11.82 (seed 1006), highest 12.15 (seed 1007), seeds 1001 to 1008
   figures: bench_candidate_cycles=11.81 bench_candidate_spread_cycles=12.15 bench_candidate_idle_cycles=11.33
            bench_candidate_full_cycles=14.22 bench_fill_candidate_cycles=16.55 bench_fill_idle_cycles=14.72
            bench_fill_full_cycles=18.9

.. list-table::
   :header-rows: 1

   * - Figure
     - One draw (7a06318)
     - Seeds 1001 to 1008, worst
     - Seeds 2001 to 2008 and 7001 to 7008, worst
   * - ``candidate_cycles``
     - 11.79
     - 11.81
     - 11.92
   * - ``candidate_spread_cycles``
     - not measured
     - 12.15
     - 12.16
   * - ``candidate_idle_cycles``
     - 11.21
     - 11.33
     - 11.36
   * - ``candidate_full_cycles``
     - 13.48
     - 14.22
     - 15.12
   * - ``fill_candidate_cycles``
     - 16.45
     - 16.55
     - 16.58
   * - ``fill_idle_cycles``
     - 14.66
     - 14.72
     - 14.75
   * - ``fill_full_cycles``
     - 18.16
     - 18.90
     - 19.75

Sign-off of the round 5 hand-off with this bench (``signoff run
signoff/tawny_mxe.toml --record`` in a clone at 3dd1042, the same build):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  power        5 of 5 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1093 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_fill_candidate_cycles: 16.55 (at most 12) [open: ...]
   SIGNOFF OPEN tawny_mxe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every layout figure equals the sign-off at 7a06318. Power rose from 92.9 to
95.7 mW, since the workload run that gives the activity now holds all four
uniform workloads eight times each. ``runs/signoff.csv`` is this run's
record.

The last column is the same bench binary run by hand with ``+seed=2`` and
``+seed=7``; every run ended BENCH PASS. The worst of eight is not a bound,
and the mixes with the stream offered every cycle move by more than a cycle
between seed sets.

A probe of the spread workload at d77f3a6's RTL (counters on inside signals
in a scratch copy of the bench, seeds 1 to 4, not in the repository) found
the engines setting the rate:

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 4
     - Spread leads
     - Offset order, 1,200 candidates
   * - core cycles a candidate
     - 11.88 to 12.12
     - 11.44 to 11.68
   * - landed slots waiting for an engine (mean)
     - 32.5 to 34.8
     - 25.7 to 30.0
   * - landing to engine start (cycles)
     - 385 to 416
     - 290 to 346
   * - windows holding a comparator lane at landing
     - 11.0 to 11.9%
     - 13.2 to 15.0%
   * - engine cycles, walked window / lane-settled window
     - 22.5 to 23.4 / 14.7 to 15.6
     - 22.0 to 22.6 / 15.0 to 15.7
   * - engine cycles waiting for stream reads, per start
     - 2.6 to 3.2
     - 1.8 to 2.1
   * - R channel busy
     - 94.4 to 96.1%
     - 98.1 to 100%
   * - AR idle with the request FIFO empty
     - 59 to 71%
     - 23 to 48%

A lane is taken at a window's first beat and freed only when an engine
starts that slot. With about 33 landed slots queued, a lane is held about 400
cycles, the four lanes reach about one window in nine, and the engines walk
the rest. The intake then waits on slots (every slot claimed in 69 to 75% of
the cycles in which ``cand_ready`` is low), the request FIFO runs empty, and
the R channel idles. No candidate's anchor bytes were missing at its landing.
The extra stream-read waits of the spread workload were not traced to a
cause. Placing its candidates 512 to 2,560 bytes behind ``C`` (11.80 to
12.01) or giving them anchors of 4 to 16 bytes (11.95 to 11.98) left the
rate near 12.

A trial of the dispatcher in a scratch copy of 576265a (not in the
repository) took a landed slot that a lane holds ahead of the others, by a
64-bit mask of the four lanes' slots and a lowest-set pick ahead of the
round-robin pick; a variant alternated the two picks. ``signoff run --only
design,bench`` on each, worst of seeds 1001 to 1008:

.. list-table::
   :header-rows: 1

   * - Figure
     - 576265a
     - Lane first
     - Alternating
   * - ``candidate_cycles``
     - 11.81
     - 14.78 (run fails)
     - 12.45 (run fails)
   * - ``candidate_spread_cycles``
     - 12.15
     - 13.85
     - 12.75
   * - ``candidate_idle_cycles``
     - 11.33
     - 11.33
     - 11.37
   * - ``candidate_full_cycles``
     - 14.22
     - 11.64
     - 14.34
   * - ``fill_candidate_cycles``
     - 16.55
     - 16.52
     - 16.68
   * - ``fill_idle_cycles``
     - 14.72
     - 12.19
     - 13.77
   * - ``fill_full_cycles``
     - 18.90
     - 12.81
     - 18.33
   * - bench runs failing
     - none
     - workload, fill
     - workload

The share of engine starts whose slot held a lane rose from 11 to 24% to 40
to 90%, and the workloads with candidates behind ``C`` gained. With candidates ahead of ``C`` the youngest
windows start first, their stream bytes are often not yet written, and the
engine stops to wait, so the offset-order workload's candidate port went
idle (the backlog check failed) and the spread workload slowed. Under strict
priority a woken slot, which holds no lane, waited up to 1,973 cycles, and
its floor then stopped the stream port, which the bench flags as
``strm_ready`` low with no live slot floor (139 cycles in test=workload).
The change cost about 830 cells in a generic synthesis of the dispatcher. No
fix of the rate is in the RTL. ``signoff/pending`` lists the spread workload
as ``rate_uniform_spread``.
