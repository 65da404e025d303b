Run 34: release 1.3 from a clean clone
======================================

Release 1.3 takes ECO 1's rule into the RTL and fixes four faults that
simulation probes of release 1.2 found at the ports. Each fault got a bench
check first, and the bench was run on the RTL before the fixes (6356642,
which is release 1.2's RTL and bench with ECO 1's patch applied). The
fixed RTL was then laid out in full by run 34.

Failing cases first
-------------------

``signoff run signoff/tawny_mxe.toml --only design,bench`` with the new
checks on 6356642: 9 of 12 runs pass, and ``test=age``, ``test=reset_mem``
and ``test=cases`` fail.

.. code-block:: text

   test=age        BENCH FAIL at 6683.338 ns: window read at 00003a50002019a0 on ID 0 that no candidate needs
                   BENCH FAIL at 6961.315 ns: unexpected match: offset 00000000 address 3a50002019f2 length 40
                   strm_ready low at count 22112 with no live slot floor in block 54
   test=reset_mem  axi_arvalid high at a mem_clk edge at which mem_rst_n is low (ARID 0, address 3a5000da9500)
                   ARID 0 reused while 1 bursts outstanding
                   RUN reset_mem: 10473 checks, 134 failures
   test=cases      LATENCY window base 0, anchor at address 8, ...: worst 32.25 core cycles, 2 of 16 over the bound of 13.41
                   RUN cases: 52307 checks, 18 failures

The four faults and their fixes (review rows P1 to P4):

* P1, ``mxe_intake``: the young test ORed "``C`` below 8192" with "``C`` mod
  8192 at most 8128", so offsets below 64 were never dropped for age. Both
  terms must hold.
* P2, ``mxe_axi_read``: the AR channel acted on the synchronised mem reset
  alone. ``axi_arvalid`` is now the offer register gated by the pin and by
  the synchroniser's release, and the transfer is counted from the register.
* P3, ``mxe_intake``: the drop checks are taken from stage A's registers and
  move with the candidate, and a stage whose candidate will be dropped leaves
  the hold-off.
* P4, ``mxe_engine``: a fresh match takes the comparator's late update through
  the lookup registers.

The first bench run of the fixes found that after a mem reset of two mem_clk
cycles ``cand_ready`` and ``strm_ready`` fall only after the pin has risen
(P5). The interface now gives the bound (8.6 ns after the fall), and every
mem reset run checks it. The bench also counted its latency bounds in 888.9
ps while its clock runs at 889 ps, which 42705d8 corrects.

After the fixes (42705d8): 11 of 12 runs pass. ``test=cases`` fails on 13 of
40 lone candidates at window base 0, all with ``A`` of 32, 48 or 63 and the
match ending in lines 4 to 7, worst 14.39 core cycles against 13.41. ``A``
of 0, 8 and 16 give at most 13.31, and ``A`` of 64 and 80 at most 12.41.

.. list-table::
   :header-rows: 1

   * - Check
     - 6356642
     - 42705d8
   * - ages below offset 64 (``C = 8144`` and ``16384``)
     - 7 windows read, 7 false matches
     - pass
   * - aged candidates behind a full queue
     - ``strm_ready`` held 4,419 cycles without a floor
     - pass, 1 cycle
   * - 20 mem resets of two mem_clk cycles
     - ARVALID high with the pin low, ARID reuse, AR channel stopped
     - pass
   * - latency at window base 0, worst (core cycles)
     - 32.25
     - 14.39 (13 of 40 over)

The remaining miss comes from the comparator. A lane that starts in line 0 or
1 has 7 or 8 lines to compare, its main reads meet a beat write on the same
staging bank and stay two lines behind the beats, and its reads of lines 6
and 7 in cycles 2 and 3 take both stream banks. The engine's first backward
compare then comes in cycle 6, so a backward pass of two steps loads the
result in cycle 9. It needs a change of the anchor comparison, which is not
made.

The layout run
--------------

Run 34 is ``make signoff THREADS=12`` in a clean clone of 737c3ff with an
empty build, started at 03:57. Synthesis gave 79,608 cells (10,850 flops),
and the floorplan 58.1% inside the frozen outline. At 04:27, with the
clock-tree stage running, we stopped it and moved the clone to 1e72549,
which holds the reset pins high in the shift constraints (the CI placement
of 42705d8 had failed the sign-off constraints check on ``mem_rst_n`` in
shift mode). The stages before the clock tree kept their content stamps, and
make went on from the clock-tree stage in the same build.

.. code-block:: text

   placement     setup WNS 0.9 ps, TNS 0.0 ps at SS, func
                 staging read slack 174.1 ps, engine loop slack 73.0 ps
                 placed cells 81209 (8583 buffers), cell area 11010.2 um2
   global route  overflow 0; worst slack max -33.1 before its repair
   route         Router violations: 0 (45 min 52 s, peak 33.8 GB)
   finish        worst slack max -2.8, worst slack min 23.9

The first two route attempts of ECO round 1 stopped on DRT-1231 at pins that
no edit touched (``history[1][221]`` SE of engine 1, then two SI pins), and
the third routed with those nets' wires destroyed, as the round's attempts
do. Rounds 2 and 3 routed at their first attempt, and make finished at 09:01
(274 min in all, with the restart).

ECO round 1 read core_clk skew of 88.5 ps at SS among the unscheduled flops.
It found leaf buffers of engine 1's gated tree with 64 to 70 ps of wire from
their level-4 driver (``clkbuf_4_4_0`` of engine 1 at 92.9, 41.3 um, its
leaves near 200 to 224, 92 to 109 um) and gave 11 of them a split driver at
187.3, 88.3 um. Round 2 still read 21 to 34 ps of wire from that driver and
left it, since every load of it was late. After round 1 setup read -30.4 ps
at the finish stage, and round 2's repair brought it back (-3.2 ps at the
finish stage, on the finish stage's reading). Round 3 moved the root of one
staging macro group with a predicted 4.1 ps from plan, and tried 9 tree
buffers for the loop registers (13.5 ps from plan).

.. code-block:: text

   SIGNOFF FAIL tawny_mxe (not signed off): 23 passed; failed: record; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL ss core_clk skew among 9924 unscheduled flops 88.5 ps (230.6 to 319.1, mean 262.1), limit 80
   FAIL ss staging_macros 2 pins at 11.1 to 22.4 ps from the core_clk mean, plan 0, worst 22.4 from plan, limit 15
   FAIL ss core_macros 7 pins at 0.9 to 20.7 ps from the core_clk mean, plan 0, worst 20.7 from plan, limit 15
   FAIL ff core_clk skew among 9924 unscheduled flops 80.2 ps (148.9 to 229.1, mean 174.8), limit 80
   FAIL ff staging_macros 2 pins at 8.3 to 19.3 ps from the core_clk mean, plan 0, worst 19.3 from plan, limit 15
   PASS check_shift_exceptions: 164 endpoints of 6 hold exceptions: 34 synchroniser first stages, 130 scan flop D pins
   PASS hold buffers 9111, 929.5 um2 of 12266.9 um2 standard-cell area (7.58%), limit under 10%
   PASS SLVT cells 8497 of 92102 (9.23%), limit 25%
   PASS scan_shift: 16 chains, 164 exception endpoints held unknown
   PASS xcheck: no unknown control output in 1012 samples

The open items are the rows of ``signoff/pending``: the cases run
(latency at window base 0) and with it coverage, mutants and gatesim, and the
window-filling goal (16.52). The record check failed on figures that moved
from run 33's record (replay stall cycles 222 against 206, 500 excepted
endpoints against 504 and 19 exceptions against 20 after the shift
constraints' change, wire length 718,740 um against 704,220) and on the four
new bench figures. ``signoff run signoff/tawny_mxe.toml --record`` on the
same hand-off then wrote ``runs/signoff.csv`` and ended
``SIGNOFF OPEN tawny_mxe (not signed off): 23 passed; open: bench, coverage,
mutants, gatesim, goals``. The clock misses are own rows of
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 33)
     - Release 1.3 (run 34)
   * - setup func SS / TT / FF (ps)
     - +6.6 / +185.5 / +238.4
     - +6.4 / +167.1 / +197.0
   * - hold func SS / TT / FF (ps)
     - +26.1 / +20.5 / +5.0
     - +34.2 / +20.7 / +10.2
   * - hold shift SS / TT / FF (ps)
     - +17.3 / +13.1 / +1.3
     - +23.8 / +20.5 / +10.2
   * - cells after synthesis / at hand-off
     - 78,762 / 91,062
     - 79,608 / 92,102
   * - core_clk insertion SS / FF (ps)
     - 290.9 / 211.2
     - 319.1 / 229.1
   * - core_clk skew SS / FF (ps)
     - 58.6 / 59.9
     - 88.5 / 80.2
   * - hold buffers, SLVT
     - 7.68%, 11.24%
     - 7.58%, 9.23%
   * - IR drop VDD / VSS, power
     - 2.16% / 1.80%, 93.8 mW
     - 2.17% / 1.80%, 92.9 mW

``make views`` and ``make -j4 views-check`` ran on run 34's hand-off after
the sign-off. The views check passes the pins, abstract, pin order and M7
openings and every port in shift mode, and fails at ``axi_arvalid`` in func
mode:

.. code-block:: text

   FAIL func ss early: 207 ports, block 298.5 to 556.0 ps, largest model difference -264.2 ps at axi_arvalid, limit 2.0
   FAIL func ff late: 207 ports, block 218.6 to 424.8 ps, largest model difference -140.8 ps at axi_arvalid, limit 2.0
   FAIL func ff early: 207 ports, block 180.7 to 340.6 ps, largest model difference -154.2 ps at axi_arvalid, limit 2.0

``axi_arvalid`` is the port that the ``mem_rst_n`` gate now drives, which is
the likely cause. It is not traced. Not run: the integration figures of
``scripts/integration_figures.tcl``. The run was
not uninterrupted: it was stopped once in the clock-tree stage and resumed in
the same build from a later commit.
