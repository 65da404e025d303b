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
the third went on with those nets' wires destroyed, as the round's attempts
do.
