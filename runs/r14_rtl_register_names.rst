Run 14: synthesis that keeps the RTL's registers
================================================

The sign-off rtl check compares the final netlist with the RTL register by
register. On run 11's hand-off it failed with 3,272 of 9,135 registers and
258 of 1,653 macro inputs differing, although equivalence with the
synthesized netlist and the gate-level benches passed. Synthesis had given
registers the names of RTL registers of another meaning in three ways:

- ``memory_share`` merged the ports of register arrays into wide ones, and
  ``opt_mem_widen`` then widened 15 arrays by factors of 2 to 16 (among them
  ``u_dispatch.need``, ``u_stream.page``, ``u_regs.counter`` and the engines'
  ``history_fine`` and ``stream_fine``), so words sat under the names of
  other words.
- ``fsm`` recoded ``u_regs.state`` and the engines' ``ending`` to one-hot
  under their old names.
- ``opt_merge`` joined flops of equal input, and the survivor kept one name.

Flops kept by ``keep`` until mapping, with ``fsm`` left out and
``memory -nowiden``, left 1 differing and 865 unmatched registers. We traced
these to two more steps, both of which remove an RTL register whose partner
the remaining logic then lacks:

- ``wreduce`` drops a flop bit whose input repeats another bit of the same
  cell, whatever its attributes. ``stream_flight_final`` in each engine loads
  ``{2{stream_end}}``, so bit 1 went, and with it the partner of
  ``stream_final`` in engine 0 (the 1 differing register) and of the
  registers behind it.
- ``opt_dff`` turns a flop without reset into a constant when its input is
  constant, since its first value is unknown. ``result_error[1]`` of each
  engine is loaded with 1 only, so the netlist held a constant where the RTL
  holds a register, and the match output queue behind ``result_kind``
  (``fill``, ``tail``, the queue words, ``match_data``) had no partner.

The synthesis script now runs the coarse steps itself: no ``fsm``,
``memory -nomap -nowiden -nordff`` (the last keeps ``match_data`` out of the
queue's read port), ``wreduce`` only on cells other than flops, and every
optimisation before mapping with ``-keepdc``. Every flop that the RTL does
not already mark carries ``keep`` from ``proc`` to just before ``dfflibmap``,
memory words from ``memory_map`` on. The mark is then removed,
``opt_clean`` removes flops without load, and ``opt_dff`` on the flops with a
synchronous reset removes the 10 whose input is their reset value
(``u_axi.axi_arlen[7:3]``, ``u_intake.b_window``). No pass that merges cells
sees a flop before it is mapped. A flop without reset whose input is constant
stays, since its value before the first load is the RTL's unknown
(``result_error[1]`` above). The RTL's own ``keep`` copies (local resets, the
stream buffer's engine count) keep theirs.

We ran ``make floorplan THREADS=3`` and then the rtl and equiv checks of the
sign-off on a copy of ``signoff/tawny_mxe.toml`` whose database is the
floorplan's (scan flops swapped in, chains not yet stitched)::

    PASS  equiv        6 of 6 items passed, 29 s
    PASS  rtl          6 of 6 items passed, 116 s
    rtl registers pass 9999 of 9999 registers' next states proved equal to the RTL
    rtl macros pass 1653 of 1653 macro inputs proved equal to the RTL

``points.txt`` is empty. The check counts 9,999 RTL registers, of which
the netlist holds 9,989 as flops and the 10 constant ones as constants. No
flop lacks a load, and the 18
local reset and engine count copies are all present, as before. Slack is from
``report_checks`` at SS in func mode on the floorplan database, without
wires and with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ac88803)
     - After
   * - Registers compared by the rtl check
     - 9,135 (run 11 hand-off)
     - 9,999 (9,989 flops)
   * - Registers differing
     - 3,272
     - 0
   * - Registers unmatched
     - not counted
     - 0
   * - Macro inputs differing
     - 258 of 1,653
     - 0 of 1,653
   * - Cells (``1_synth.cells.txt``)
     - 67,054
     - 66,683 (-0.55%)
   * - Flops
     - 9,928
     - 9,989
   * - Cell area
     - 8,512.1 um2
     - 8,477.9 um2
   * - SLVT cells
     - 11.0%
     - 12.0%
   * - Worst core_clk slack at floorplan
     - +84.1 ps (19 cell levels)
     - +66.1 ps (16 cell levels)
   * - core_clk endpoints under 100 ps
     - 10
     - 21
   * - Worst mem_clk slack at floorplan
     - +248.8 ps
     - +210.2 ps

The before column's synthesis figures come from the unchanged script run on
the same RTL, which gave run 12's figures exactly, and its slack from run 12's
floorplan database. The first trial with ``keep`` alone gave 67,622 cells.
Here the kept flops cost less, because no state machine is recoded into
one-hot flops. The same script before the reset-constant step gave 67,182
cells and +139.1 ps, so the slack at this stage moves by tens of picoseconds
with ABC's choices and says little about the placed design. Not run: placement and the later stages, so the routed slack, the hand-off's
own rtl check and the ``signoff/pending`` row wait for the next full run.
