Run 18: ECO route in attempts of their own, first full sign-off of run 16
========================================================================

Run 16's ECO stage stopped three times on a pin without access point, and
the third attempt, with every signal net unrouted, was in fact killed by the
kernel for lack of memory at 80% of its first router iteration (26 GB in the
route session, with the edit session and a sign-off run beside it):

::

    [ERROR DRT-1231] Pin u_stream.write_data\[41\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_engine\[0\].u_engine.history_after_copy\[2\]\[11\]$_DFFE_PP_/SI does not have access point
    Out of memory: Killed process 22499 (openroad.bin) total-vm:28600944kB, anon-rss:27734144kB

The router names every pin that it stops on, but the stage stripped only the
first one's net, so the second attempt stopped on the second pin. Neither
flop had been moved or resized, and the nearest changed cell was 2.5 um and
18 um away.

Fix
---

The ECO stage (commit 1da2946) now ends after the edits and writes the
unrouted database, and make runs each route attempt as a session of its own,
so that only the router is in memory. An attempt that stops on DRT-1231
strips every signal net of each cell it names, the list grows from attempt to
attempt, and the sixth attempt would route every signal net again from its
guides. The flow was rerun from run 16's routed database (``make eco
THREADS=12`` in the same build, so only the finish stage, whose script had
changed, and the ECO ran again).

::

    ECO: route attempt 1, 0 nets without wires beyond the edits
    ECO: no access point at u_stream.write_data\[41\]$_DFF_P_/SI
    ECO: no access point at g_engine\[0\].u_engine.history_after_copy\[2\]\[11\]$_DFFE_PP_/SI
    ECO: route attempt 2, 10 nets without wires beyond the edits
    [INFO DRT-0199]   Number of violations = 0.

The first attempt stopped after about 25 minutes, and the second routed
clean in about as long.

Sign-off of the hand-off
------------------------

``signoff run signoff/tawny_mxe.toml`` on the hand-off gave SIGNOFF FAIL with
25 checks passing:

::

    fail synchroniser/u_request.write_gray: u_request.write_count[3], u_request.read_count[3], u_return.write_count[6], u_return.read_count[6]: matches no crossing that an earlier entry has not taken
    fail setup/func/SS: -0.010803 ns (at least 0), cand_data[58] to u_intake.a_page[4]$_SDFFCE_PN0P_/D; 3 of 21721 endpoints miss
    fail hold/func/FF: -0.001273 ns (at least 0), u_axi.beat_data[174]$_DFF_P_/QN to u_return.ram2.u_macro/wdata_in[46]; 1 of 21684 endpoints miss
    fail slew/func/SS: 3 pins over; worst u_return.side[52][1]$_DFFE_PP_/SI 0.343 ns (at most 0.32)
    fail cell_area_um2: 10907, recorded as 10411 (within 208)

* Crossings: the configuration named the top bit of each binary FIFO count
  as a crossing source, because the earlier synthesis merged it with the Gray
  pointer's top bit. The register-keeping synthesis of run 14 keeps them
  apart, so those names cross nothing. They are taken out (commit c257142),
  and ``--only crossings`` then passes 13 of 13.
* Setup at SS: the ECO's hold repair put buffers on ``cand_data`` to close
  shift-mode hold at FF (-3.7 ps in the ECO session), without a setup
  margin, and func setup at SS on the same inputs fell to -10.8 ps.
* Hold at FF: the ECO session read +4.6 ps at ``u_return.ram2`` before its
  repair and +10.2 ps after it, and sign-off reads -1.3 ps once the changed
  clock nets are routed again.
* Slew: the 3 pins of run 16 are unchanged, since the ECO repaired slew on
  global-route parasitics only.
* Record: ``runs/signoff.csv`` still holds run 11's figures, so the record
  check fails until a closing run is recorded.

Own checks: insertion delay 294.4 ps at SS and 214.1 ps at FF; skew among
unscheduled flops core_clk 58.5 / 60.9 ps, mem_clk 20.2 / 24.2 ps, reg_clk
10.2 / 8.9 ps; hold buffers 8.12% (885.6 of 10,907.0 um2); SLVT 7.19%
(5,794 of 80,535); free M7 tracks, the shift-mode hold exceptions, the scan
shift through all 16 chains and the four-state check pass. The skew schedule
fails two groups:

::

    FAIL ss loop_registers 38 pins at -17.0 to -9.9 ps from the core_clk mean, plan -25, worst 15.1 from plan, limit 15
    FAIL ss return_writes 4 pins at 6.1 to 25.9 ps from the mem_clk mean, plan 0, worst 25.9 from plan, limit 15

The return register file ``u_return.ram2`` hangs from a root buffer placed
10 um from its tap and about 40 um from the macro's clock pin: on the
extracted wires the root's output arrives at 140.0 ps and the pin at
178.3 ps (slew 89.9 ps), 38 ps of wire that the clock-tree stage's estimate
did not show (it placed that unit 3.0 ps from plan). The ECO's trim of the
root's size cannot take that out.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 16 routed, before the ECO
     - Run 18 hand-off
   * - setup func SS / TT / FF (ps)
     - +4.5 / +187.5 / +231.3
     - -10.8 / +165.3 / +230.5
   * - hold func SS / TT / FF (ps)
     - +9.6 / +8.4 / +1.4
     - +29.1 / +20.1 / -1.3
   * - hold shift FF (ps)
     - -2.9
     - -1.3
   * - slew over 320 ps at SS
     - 3 pins
     - 3 pins
   * - static IR drop
     - not run
     - 2.16%
   * - DRC, LVS
     - not run
     - pass
   * - schedule, worst group from plan at SS (own check)
     - 32.7 ps (other macros)
     - 25.9 ps (return writes)

The next run repairs in two ECO rounds, the second on the first round's
extracted hand-off, with the hold repair keeping the setup margin and slew
repaired on the extracted wires as well.
