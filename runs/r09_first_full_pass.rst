Run 9: first full pass to GDS and sign-off
==========================================

``make signoff THREADS=8`` ran in a clean clone from the frozen RTL (commit
9fbd96c). The flow scripts were taken up to commit b18b728 before each stage
started. Synthesis, floorplan, power grid, placement, clock trees and global
routing ran once. The route stage first stopped on DPL-0050, because its fill
list had no RVT fillers, and went on from global routing once b18b728 added
them. Detailed routing took 1 h 38 min and ended with no violations. Its
antenna check took another 56 minutes on one thread and found none. The
finish stage wrote the GDS, the SPEF and the timing views. The ECO stage
stopped after about an hour of detailed routing with DRT-1231, a pin without
an access point (``u_request.entry[4][39]`` SI), so the hand-off from the ECO
and the run's own sign-off step never came. The sign-off command therefore
judged the routed database before the ECO:
``signoff run signoff/tawny_mxe.toml -D handoff=final``.

::

    Router violations: 0
    [INFO ANT-0002] Found 0 net violations.
    worst slack max -75.4   worst slack min -15.8   tns max -4414.9   (finish stage, SS, func constraints)
    SIGNOFF FAIL tawny_mxe (not signed off): 10 passed; failed: equiv, crossings, placement, macros,
      grid, routing, antenna, power, drc, lvs, corners, parasitics, slack; open: gatesim, rtl,
      structure, ir, clocks, electrical, record

Of the failed checks, nine failed only because their old pending rows had
nothing left under them. Those rows are removed. The misses that remain are
listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - setup, func
     - SS -75.4 ps over 285 endpoints. TT +101.8 ps, FF +171.3 ps
     - paths from an engine's history flight lines into history entries. Repair on the routed database is left to the ECO stage
   * - hold, func
     - SS -9.4, TT -10.2, FF -16.2 ps
     - scan_in ports to the first SI pins
   * - hold, shift
     - SS -169.4, TT -140.3, FF -127.9 ps, and reg_rdata output hold -71.4 ps
     - in shift mode scan_clk times one domain's registers into the others' synchroniser first stages, and no hold repair ran with the shift constraints
   * - crossings
     - 12 of 13
     - the core reset's first stage feeds three second-stage copies
   * - rtl
     - 906 registers differ, 2,318 unmatched
     - not found. equiv against the synthesized netlist passes
   * - ir
     - VDD 7.83%, VSS 7.03%
     - the drop is worst at the return-FIFO register files along the top edge
   * - electrical
     - scan_en slew of 532 ns
     - scan_en was never buffered. The ECO buffers it (418 buffers in 15 nets)
   * - clocks
     - core_clk port skew 49.1 ps at SS (limit 44.4)
     - a loop register that the schedule clocks early is also a port register
   * - gatesim
     - synthesized netlist failed all twelve runs from random start states
     - the bench counted the match port before the first reset had reached it. Fixed in a43e102, after which ``--only bench,gatesim`` passed 24 of 24 runs

The project's checks were run by hand on the same database:

::

    PASS ss core_clk insertion delay 286.7 ps, limit 350
    PASS ff core_clk insertion delay 204.7 ps, limit 350
    PASS ss core_clk skew among 9006 unscheduled flops 56.6 ps (230.1 to 286.7, mean 252.4), limit 80
    FAIL ss core_macros 7 pins at -24.0 to 9.5 ps from the core_clk mean, plan 0, worst 24.0 from plan, limit 15
    FAIL ss return_writes 4 pins at 7.2 to 23.7 ps from the mem_clk mean, plan 0, worst 23.7 from plan, limit 15
    FAIL ss staging_macros 2 pins at 11.9 to 17.6 ps from the core_clk mean, plan 0, worst 17.6 from plan, limit 15
    PASS hold buffers 2498, 254.9 um2 of 9644.5 um2 standard-cell area (2.64%), limit under 10%
    PASS SLVT cells 5231 of 69048 (7.58%), limit 25%
    PASS 1241 free M7 tracks (every 3) carry no signal wire
    PASS scan_shift: 16 chains

After the clock-tree stage the schedule held within 15 ps except for one
stream-bank clock (31.1 ps). Its delay-buffer trials had used a per-net
parasitic estimate that disagreed with the full one. After routing, the trim
at the start of the ECO stage brought every unit but two within 15 ps
(staging 17.6 ps, return writes 23.7 ps). The check above reads the database
before that trim.

Six mutants survive (15, 16, 28, 94, 96 and 105). Every top-level output was
compared on every clock edge between the RTL and each mutant, across all
twelve runs at four seeds, and no difference showed. A fault planted
alongside them failed every run, so the comparison does catch a real
difference. Why each one has no observable effect:

- 15 holds the pending table's chip enable on. The engine loads read data only
  after a granted read.
- 16 inverts an idle engine's clock-gate test enable. The extra edges reload
  nothing that is read before the next start.
- 28 changes an offset compare above 2^62. Intake drops such candidates as
  malformed before the compare is used.
- 94 affects a wake branch whose waiting bit is never set when the branch is
  reached.
- 96 adds an idle-cycle load that the next start overwrites.
- 105 changes a history select for a distance of three lines, which never
  occurs.

These reasons are not proved formally.

Not run: the ECO stage to its end, the hand-off's sign-off, and
``runs/signoff.csv``. Commit dd69e4a, and then 7131ce9, strip the wires of
every cell in the same row within 0.5 um of a changed cell, so that the
router computes access for those pins afresh.
