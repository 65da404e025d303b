Runs
====

Every flow run that decided something, newest last. ``signoff.csv`` holds
the figures of the last hand-off, written by
``signoff run signoff/tawny_mxe.toml --record``. Slack is at SS in func
mode with 5% OCV and ideal clocks before the clock tree, propagated after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_trial_placement` (4 engines)
     - 5d93784
     - placement
     - -729.2
     - -4,173.7
     - not run
     - not run
     - not run
     - 14,565.9
   * - :doc:`r02_restructured_placement`
     - 54d286d
     - placement
     - -285.0
     - -620.7
     - not run
     - not run
     - not run
     - 9,306.5
   * - :doc:`r03_rotator_selects`
     - 8bc53c4
     - placement
     - -216.9
     - -175.1
     - not run
     - not run
     - not run
     - 9,031.0
   * - :doc:`r04_first_clock_tree`
     - 54d286d
     - clock tree (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r05_separate_copies`
     - 6f20ae4
     - placement
     - -160.9
     - -149.4
     - not run
     - not run
     - not run
     - 9,242.8
   * - :doc:`r06_final_rtl_placement`
     - 988699b
     - placement
     - -119.3
     - -86.0
     - not run
     - not run
     - not run
     - 9,226.5
   * - :doc:`r07_registered_limits`
     - c8f730a
     - placement
     - -69.3
     - -3.1
     - not run
     - not run
     - not run
     - 9,144.8
   * - :doc:`r08_compare_off_copies`
     - 9fbd96c
     - placement
     - -34.6
     - -0.77
     - not run
     - not run
     - not run
     - 9,154.6
   * - :doc:`r09_first_full_pass`
     - b18b728
     - routed, GDS (ECO stopped)
     - -75.4
     - -4.4
     - -9.4
     - 0
     - 0
     - 9,644.5
   * - :doc:`r10_eco_access_points`
     - a12e37c
     - routed, GDS (ECO stopped)
     - -101.8
     - -37.3
     - -8.9
     - 0
     - 6
     - 10,357.9
   * - :doc:`r11_first_complete_signoff`
     - c65a9d3, ECO 50ff636
     - hand-off, sign-off, own checks
     - -22.9
     - -0.34
     - +9.5
     - 0 (the ECO's incremental route reported overflow)
     - 0
     - 10,411.3
   * - :doc:`r12_clean_repeat`
     - 6185af5
     - hand-off, sign-off (OPEN), own checks
     - -22.9
     - -0.34
     - +9.5
     - 0 (the ECO's incremental route reported overflow)
     - 0
     - 10,411.3
   * - :doc:`r13_port_selects`
     - f243947
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,659.1 (synthesis)
   * - :doc:`r14_rtl_register_names`
     - 8d04012
     - floorplan (rtl and equiv checks)
     - +66.1 (floorplan, no wires)
     - 0
     - not run
     - not run
     - not run
     - 8,477.9 (synthesis)
   * - :doc:`r15_shift_exception_proof`
     - 1316b08 on run 12's hand-off
     - own checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r17_anchor_comparator_trial`
     - 8024e80 (branch ``anchor``)
     - synthesis and bench (not adopted)
     - +43.0 (advance loop, no wires)
     - not run
     - not run
     - not run
     - not run
     - 11,420.0 (synthesis)
   * - :doc:`r16_estimate_and_groute_repair`
     - e204f28
     - detailed route; ECO route failed (DRT-1231)
     - +4.5 (routed, sign-off)
     - 0.0
     - -2.9 (shift, FF)
     - 0
     - 0 (router)
     - 10,904.5
   * - :doc:`r18_eco_route_attempts`
     - 1da2946 on run 16's routed database
     - ECO and hand-off, full sign-off (SIGNOFF FAIL)
     - -10.8
     - 0.0
     - -1.3 (FF)
     - 0
     - 0 (router), DRC pass
     - 10,907.0
   * - :doc:`r19_timing_models`
     - 5d3ea83 on run 12's hand-off
     - views and own checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r20_two_round_eco`
     - 4a1a84a on run 16's routed database
     - two ECO rounds and hand-off; full sign-off lost with the build
     - -23.7 (round 1), +6.4 (round 2, ECO estimate)
     - not run
     - -0.6 (round 1, FF)
     - 0
     - 0 (router)
     - not recorded
   * - :doc:`r21_anchor_lanes` (branch ``anchor``)
     - d9844d7
     - synthesis, bench, quick placement
     - -75.1 (quick placement, no timing weights)
     - -26.5
     - not run
     - not run
     - not run
     - 9,623.4 (synthesis)
   * - :doc:`r22_clean_run`
     - ff7bd41 (clean clone), ECO round 3 at 65c703c
     - hand-off, sign-off, own checks, views
     - +4.1
     - 0.0
     - +7.9 (shift, FF)
     - 0
     - 0 (router), DRC pass
     - 10,911.6
   * - :doc:`r23_anchor_loop`
     - fd4de3d (branch ``anchor``)
     - placement with timing weights (f5a7adf: -38.7 ps, -1.18 ns; quick
       placement -100.6 ps, -54.6 ns)
     - -23.1
     - -0.46
     - not run
     - not run
     - not run
     - 10,955.5
   * - :doc:`r24_anchor_flow` (branch ``anchor``)
     - af364b4 (clean clone)
     - synthesis to global route, stopped before detailed routing
     - -43.5 (global route, after repair)
     - -1.22
     - not run
     - 0
     - not run
     - not recorded
   * - :doc:`r25_comparator_pipeline` (branch ``run25``)
     - ab4c096
     - hand-off, sign-off (fails record only), own checks (clock check misses by 0.2 ps)
     - +10.3 (extracted; -0.3 at global route after repair)
     - 0.0
     - +23.0
     - 0
     - 0, DRC pass
     - 10,841.4 (placement)
   * - :doc:`r26_staging_root` (branch ``run26``)
     - b1736ed
     - ECO round 3 to the hand-off, sign-off (passes with ``--record``), own checks pass; a clean clone stopped at detailed routing (out of memory)
     - +10.3 (extracted)
     - 0.0
     - +23.4
     - 0
     - 0, DRC pass
     - 12,071.5
   * - :doc:`r27_f4_fix` (branch ``run27``)
     - 3687de1 (clean clone)
     - ECO round 1, then stopped with the session
     - -3.9 (extracted, routed)
     - -0.004
     - +1.0
     - 0
     - 0 (router)
     - not recorded
   * - :doc:`r28_clean_run`
     - c4e8b68 (clean clone), round 3 on fcd5686
     - hand-off, sign-off (fails ``record`` only, passes with ``--record``), own checks (core_clk skew 85.5 ps at SS fails)
     - +6.3 (extracted; -3.9 after rounds 1 and 2)
     - 0.0
     - +26.0
     - 0
     - 0, DRC pass
     - 12,195.7
   * - :doc:`r29_eco_skew_repair`
     - fae51c2 (clean clone)
     - hand-off, sign-off (fails every check that reads the hand-off netlist, which a split buffer's name broke), own checks (scan shift fails for the same reason)
     - +6.6 (extracted)
     - 0.0
     - +25.4
     - 0
     - 0, DRC pass
     - 12,199.1
   * - :doc:`r30_clean_run`
     - 33843ab (clean clone)
     - hand-off, sign-off (SIGNOFF PASS, 29 passed), own checks pass, views and view comparison pass
     - +6.6 (extracted)
     - 0.0
     - +25.4
     - 0
     - 0, DRC pass
     - 12,199.1
   * - :doc:`r31_mem_reset_failing_case`
     - ECO 1 bench on release 1.1's RTL (33843ab)
     - bench only: the mem reset latency phase fails 12 of 90 rounds (worst 27.39 cycles), the patched copy passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`r32_eco1_trial`
     - ECO 1 on run 30's hand-off (65e05ba to 4405d86)
     - ECO edit, route (43 to 0 violations), finish, sign-off of tawny_mxe_eco1 (SIGNOFF PASS, 29 passed) after three fixes, own checks pass
     - +6.6 (extracted)
     - 0.0
     - +26.1
     - 0
     - 0, DRC pass
     - 12,199.2
   * - :doc:`r33_clean_run`
     - 65e05ba, c89c130 and e73439f (clean clone; the route stage resumed once)
     - release 1.1 (SIGNOFF PASS, 29 passed, own checks pass) and ECO 1 (SIGNOFF PASS, 30 passed, own checks, formal and views check pass)
     - +6.6 (extracted)
     - 0.0
     - +26.1
     - 0
     - 0, DRC pass
     - 12,199.2
   * - :doc:`r34_release_1_3`
     - 737c3ff, then 1e72549 from the clock-tree stage (clean clone)
     - release 1.3 (SIGNOFF FAIL, 23 passed, open on pending rows, record failed; own clock check failed on skew)
     - +6.4 (extracted)
     - 0.0
     - +10.2 (FF)
     - 0
     - 0, DRC pass
     - 12,266.9
   * - :doc:`r35_release_1_3_again`
     - 7de1fc5, ECO stages at 7be2990 (clean clone); ECO rounds 4 at a46b9d0 and 5 at 0a18631, each in a copy of its build; sign-off at 7a06318, and at 3dd1042 with the bench's rate workloads over eight seeds
     - release 1.3 with the latency fix: before round 4 SIGNOFF FAIL (hold at FF, six checks stopped by our memory guard); after round 4 SIGNOFF OPEN, 27 passed, own clock check over on the return writes (15.0 ps as printed, limit 15); after round 5 SIGNOFF OPEN, 27 passed, open on the window-filling goal, every own check passes; at 3dd1042 SIGNOFF OPEN, 27 passed, spread-lead rate 12.15 missed (pending row)
     - +5.8 (extracted)
     - 0.0
     - +10.1 (FF)
     - 0
     - 0, DRC pass
     - 12,341.4
