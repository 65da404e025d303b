Tawny-MXE integration notes
===========================

The chip places four copies of ``tawny_mxe``, one for each compression
pipeline. Each copy is a hardened block of 238.248 x 159.570 um with its own
clock trees, power grid up to M9 and scan chains. These notes give what the
chip level needs to place, route, clock, power and time the block. Port
behaviour is in the Tawny-MXE interface, and the floorplan and clock plan are
in the Tawny-MXE plan.

The insertion delays, mean arrivals, port slacks and scan chains below are
from release 1.3's hand-off (run 35 after ECO round 5, ``build/flow/eco/``),
and the timing models against the block from that hand-off's views check.
Every other figure is from run 22 (the hand-off database of its third ECO
round, before the anchor comparator) unless it says otherwise.
``CORNER=ss openroad -no_init -no_splash -exit scripts/integration_figures.tcl``
prints the timing figures of these notes for the hand-off in
``build/flow/eco/``, one corner a session (``VIEWS_DIR`` names another
hand-off, and ``PORT_REFERENCE=extracted`` gives the port slacks of sign-off's
reading of the constraints instead of the finish stage's). The
SRAM macros have typical views only, so every timing figure that includes a
macro path or a macro clock pin is an estimate. The timing models and the
clock figures carry the 10% derate that the constraints put on the macros.

Hand-off views
--------------

``make views`` writes the views beside the hand-off database in
``build/flow/eco/``, one OpenROAD session for the abstract, one for the
constraints of each mode and one for each timing model. ``make views-check``
compares them with each other and with the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - File
     - Contents
     - Size (run 22)
   * - ``tawny_mxe.gds``
     - layout with fill, standard cells merged from the kit; the SRAM macros
       have no layout in the kit, so their cells are empty
     - 111.3 MB
   * - ``tawny_mxe.lef``
     - abstract: signal pins on M4 and M5, supply pins on M9, obstructions
       that leave every third M7 track open
     - 184 kB
   * - ``tawny_mxe.pins.tcl``
     - pin order for the chip's pin placer (see Pins)
     - 61 kB
   * - ``tawny_mxe.v``
     - netlist without filler, decap and tap cells
     - 9.7 MB
   * - ``tawny_mxe_physical.v``
     - netlist with every cell, filler, decap and tap cells included
     - 14.5 MB
   * - ``tawny_mxe_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the finish stage; ASAP7 has one set of extraction rules,
       so the three files are equal
     - 133 MB each
   * - ``tawny_mxe_func_ss.lib``, ``_tt``, ``_ff``
     - timing models in functional mode
     - 0.79 MB each
   * - ``tawny_mxe_shift_ss.lib``, ``_tt``, ``_ff``
     - timing models in scan shift
     - 1.91 MB each
   * - ``tawny_mxe_func.sdc``, ``tawny_mxe_shift.sdc``
     - the block's constraints of each mode as the timer reads them, port
       budgets against the extracted mean clock arrival at SS
     - 0.37 and 0.44 MB

Each timing model is written in a session with only its corner loaded, with
the block's extracted parasitics and propagated clocks. The constraints that
it reads are those of its mode without ``set_driving_cell``, because the
model writer counts the clock port's driving cell into every arc. The chip's
own clock drivers and input drivers are therefore counted once, at the chip.

The chip reads each model with the block's constraints, including their 5%
derates. These multiply the model's clock-to-output arcs like the delay of
any cell (1.05 late, 0.95 early) and leave its setup and hold arcs as they
are, since the constraints set no ``-cell_check`` derate. The models are
written for exactly that reading:

- Setup and hold arcs hold the block's own figures with its derates, the 10%
  on the SRAM macros included.
- Each output has two clock-to-output arcs for each clock pin. The first
  holds the block's latest arrival divided by 1.05, the second its earliest
  divided by 0.95, each at every load of the table. The timer takes the later
  arc for setup and the earlier one for hold. The second arc is marked
  ``sdf_cond : "early"``, because OpenSTA keeps only the first of two timing
  groups that agree in pins, type and condition.
- The load index is the model writer's, with 5 fF plus the pin's capacitance
  added, so that the tables are exact at the load that the plan gives for
  the chip.

A chip that derates differently, or derates timing checks, must rewrite the
models for its derates or time the block flat.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges, where the floorplan puts them by interface. The positions below
are along the edge in um, from the south end of the west and east edges and
from the west end of the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - Position (um)
   * - west
     - M4
     - ``strm_data``, ``strm_valid``, ``strm_ready``
     - 130
     - 87.180 to 106.284
   * - west
     - M4
     - ``core_rst_n``
     - 1
     - 104.172
   * - west
     - M4
     - ``cand_data``, ``cand_valid``, ``cand_ready``
     - 130
     - 119.820 to 142.284
   * - east
     - M4
     - ``match_data``, ``match_valid``, ``match_ready``
     - 98
     - 66.444 to 91.404
   * - north
     - M5
     - ``axi_rresp``, ``axi_rid``, ``axi_rdata``
     - 264
     - 57.516 to 163.404
   * - north
     - M5
     - ``axi_ar*``, ``axi_rvalid``, ``axi_rready``, ``axi_rlast``,
       ``mem_rst_n``, ``mem_clk``
     - 74
     - 149.868 to 195.564
   * - south
     - M5
     - ``core_clk``
     - 1
     - 117.132
   * - south
     - M5
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 81
     - 182.796 to 190.476
   * - south
     - M5
     - ``scan_en``, ``scan_in``
     - 17
     - 190.572 to 192.108
   * - south
     - M5
     - ``scan_out``
     - 16
     - 221.580 to 236.556

Two constant outputs, ``axi_arsize[0]`` and ``axi_arburst[0]``, were placed at
2.028 and 2.220 um on the north edge, away from the other AXI pins. They carry
no signal (every burst is INCR of 32-byte beats), so the chip can leave them
unconnected.

``tawny_mxe.pins.tcl`` is written by the views stage from the database. It
holds one entry a pin (edge, pin, layer, position along the edge, centre and
size in um, in the block's own coordinates) and a loop that calls OpenROAD's
``place_pin`` for each entry. The chip sets ``mxe_origin`` to the block's lower
left corner in its own coordinates before it sources the file, once for each
copy and with its own port names where they differ. The check compares every
entry with the abstract's pin and the netlist's port.

Routing over the block
----------------------

The block routes signals on M2 to M7. Every third M7 track is kept free across
the whole block, both from the block's own wires and from the power grid's
vias, for chip routes between pipelines. The M7 tracks stand at a pitch of
0.064 um from x = 0.016 um, so the free ones lie at x = 0.016 + 0.192 k um
(k = 0 to 1240, 1241 tracks) in block coordinates, from the south edge to the
north edge. The abstract's M7 obstruction leaves 0.048 um either side of each
free track's centre open, one wire width and one spacing. The other two
tracks of each group carry the block's M7 signals and its M7 power straps.

M1 to M6 are covered whole, and so is M8, which carries the block's own
horizontal straps. M9 is covered except over the supply pins and one spacing
around them. The chip routes no signal over the block on M8 or M9.

Power
-----

The grid runs M1 and M2 rails, M5 and M6 stripes, M7 straps on the tracks
between free ones, and M8 and M9 straps. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS at (um)
     - VDD at (um)
     - Count per net
   * - M8 (internal)
     - horizontal
     - 1.6
     - y = 2.28 + 10 k to 3.88 + 10 k
     - y = 5.48 + 10 k to 7.08 + 10 k
     - 16
   * - M9 (pins)
     - vertical
     - 1.6
     - x = 2.28 + 10 k to 3.88 + 10 k
     - x = 5.48 + 10 k to 7.08 + 10 k
     - 24

The M9 pins run from y = 1.071 to 158.499 um. The static IR analysis of
sign-off fed each net over all 24 of its M9 straps along their full length,
since the configuration names no source points of its own. At that feed, with
95.7 mW (sign-off's power of release 1.3's hand-off at TT with the workload's
activity and the SRAM figures of the plan) the drop was 2.17% on VDD (15.2 mV) and 1.80% on VSS
(12.6 mV) against the specification's limit of 3% per rail.

Sign-off judged the block's drop against the whole 3% per rail, with ideal
sources on its M9 straps. The drop of the chip grid up to those straps
adds to the block's own, so the chip must either hold its own share within
the 0.83% (VDD) and 1.20% (VSS) that remain, or give the block a smaller share
and have it signed off again with those sources. The chip's supply should
reach every M9 strap of each net, with vias from the Pad layer or its own M9
at no more than the 10 um strap pitch along the straps, because the block's
figure assumes a feed along the whole length of each.

Clocks
------

In functional mode core_clk, mem_clk and reg_clk arrive on their own pins and
are asynchronous to each other. In scan shift the chip's clock controller puts
scan_clk on all three pins, and scan_en is held high. The block has no clock
mux.

The insertion delays below are release 1.3's, from the port to the register clock pins, with
the extracted parasitics and without the port's driver. The chip balances its
own tree to them, and the models carry them as their clock tree paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - core_clk
     - 188.0
     - 265.9
     - 127.4
     - 197.2
   * - mem_clk
     - 79.8
     - 147.1
     - 58.2
     - 121.4
   * - reg_clk
     - 45.7
     - 53.2
     - 32.9
     - 39.2

These are rising edges from the clock tree paths of the functional models.
The model writer gives them without the constraints' derates (a model written
with the derates set to 1.0 is the same file), and the chip's timer uses them
for no check. Sign-off's mean arrival at the
registers, which also counts the BUFx4 driver that the constraints put on the
clock port, is 249.4, 130.7 and 65.3 ps at SS and 166.0, 92.2 and 42.8 ps at
FF. The skew schedule and its achieved offsets are in the Tawny-MXE skew
schedule.

Port budgets
------------

Each interface has the budget of the plan in both directions, counted from the
mean clock arrival at the block's registers. The worst slack of sign-off's
timing of release 1.3's hand-off at the port paths of each interface shows what the block
leaves of it. Setup is at SS, hold at FF, both in functional mode, as
``scripts/integration_figures.tcl`` prints them with
``PORT_REFERENCE=extracted`` (``runs/r35_integration_figures.txt``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget in / out (ps)
     - Setup slack in / out (ps)
     - Hold slack in / out (ps)
   * - candidate
     - core_clk
     - 320 / 320
     - 18.5 / 227.3
     - 17.0 / 136.0
   * - stream
     - core_clk
     - 445 / 445
     - 69.6 / 172.7
     - 19.7 / 106.5
   * - match
     - core_clk
     - 355 / 355
     - 212.3 / 288.7
     - 41.2 / 42.9
   * - AXI read
     - mem_clk
     - 685 / 625
     - 84.4 / 211.8
     - 25.2 / 73.9
   * - registers
     - reg_clk
     - 5000 / 5000
     - 4064.4 / 4214.2
     - 20.6 / 118.3
   * - scan (func)
     - own chain's clock
     - 300 / 300
     - 228.6 / 212.2
     - 21.2 / 40.7

Every interface keeps positive slack inside its budget. The candidate inputs
have the least, 18.5 ps of setup at SS and 17.0 ps of hold at FF into
``u_intake``, so the chip must not take more than its budget on them. Minimum port delays are 0, so hold is checked
against data that changes at the clock edge.

Timing models against the block
-------------------------------

``make views-check`` times every port of the block with zero port delays, no
uncertainty and 5 fF on the outputs, once on the block with its parasitics and
once on the model as the only cell of a wrapper, at SS and FF in both modes.
The wrapper takes the global derates of the constraints, as the chip does.
The resets are left out of the setup and hold comparison, because they reach
synchronisers under ``set_max_delay`` and keep the model writer's arcs. The
path from ``mem_rst_n`` through the gate of ``axi_arvalid`` is compared on its
own: its late arrival is written on both sides and then cut, so that the
clock-to-output figures count register launches only, and the model's
combinational arc must be no faster than the block's path.

The figures below are the largest difference, model minus block, over every
port. The rows of the models as first written are from run 12's hand-off
(run 19), and the last row from the views of run 35 after ECO round 5. A negative setup or hold figure, or a positive
early clock-to-output, means that the model asks less of the chip than the
block needs. The check allows 2 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Models
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output, late (ps)
     - Clock-to-output, early (ps)
   * - func, SS
     - as first written
     - -34.5 (``cand_data[50]``)
     - -23.7 (``cand_data[43]``)
     - +56.5 (``scan_out[15]``)
     - +76.2 (``reg_rdata[1]``)
   * - func, FF
     - as first written
     - -23.3 (``match_ready``)
     - -15.5 (``cand_data[43]``)
     - +25.9 (``scan_out[15]``)
     - +33.8 (``reg_rdata[1]``)
   * - shift, SS
     - as first written
     - -34.5
     - -23.7
     - +56.5
     - +76.2
   * - shift, FF
     - as first written
     - -20.5
     - -15.5
     - +25.9
     - +33.8
   * - each of the four
     - from the block's timing
     - under 0.05
     - under 0.05
     - under 0.05
     - under 0.05

The first models were written by ``write_timing_model`` alone. It ignores
``set_timing_derate``: a model written with the derates set to 1.0 is the
same file. Its setup and hold arcs are therefore the block's underated
figures, and the chip, which derates no timing check, takes them as they are.
For ``cand_data[50]`` at SS the block needs 492.0 ps of data (derated late)
less 210.6 ps of capture clock (derated early) plus 19.5 ps of setup, which is
300.9 ps. The model gave 468.5 - 221.6 + 19.5 = 266.4 ps. Hold is short by
the same kind of sum, 72.1 against 52.2 ps. The clock-to-output tables lay
above the block's underated arrival (556.5 against 503.2 ps for
``reg_rdata[1]`` at 5 fF), and the chip's 1.05 made that worse. Only the late
arc was written, so the chip took it for hold too.

The models now hold the block's figures as described under Hand-off views.
The same check fails on the first models in all four cases, and on the new
func SS model with its early arcs removed::

    FAIL func ss early: 207 ports, block 321.1 to 509.4 ps, largest model difference +33.1 ps at axi_arvalid, limit 2.0

The tables hold 5 fF plus each pin's capacitance as a load of their own. A
linear lookup between the model writer's loads on either side of it differs
from the measured value by at most 0.06 ps, so the tables can be read at any
load inside their range.

What the models cannot carry:

- In scan shift one clock enters on three pins. The model writer gives each
  arc to every pin of the clock, with the worst figure over the three, so the
  chip must bring scan_clk to the three pins together. Any difference in its
  arrivals adds to the figures of the ports.
- Setup and hold arcs are single values, and the clock-to-output tables have
  no slew axis. Both are measured with no slew at the inputs and clock ports,
  while the chip's slew at a pin changes the block's first gate there. With a
  slew of 20 ps at every input and clock port, the block's figures at
  SS in func mode moved by -2.0 to +3.9 ps in setup (median +2.7), by -4.1 to
  +1.0 ps in hold (median -3.4) and by +2.2 to +4.6 ps in clock-to-output.
  The chip should allow for that where its slew at the pins is of this order.
- CRPR needs no allowance. No clock path inside the block is shared with a
  chip register, so the block's port figures have no pessimism to remove.
- The clock tree paths are the model writer's, without derates.

The TT models are written the same way and are not compared. A model takes
about 12 minutes on one thread.

Scan
----

There are sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
inside one clock domain, so no lockup latch is needed at the chip level
either. The chains are stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0 to 13
     - core_clk
     - ``scan_in[n]`` to ``scan_out[n]``
     - 709 (chains 3 and 10: 710)
   * - 14
     - mem_clk
     - ``scan_in[14]`` to ``scan_out[14]``
     - 803
   * - 15
     - reg_clk
     - ``scan_in[15]`` to ``scan_out[15]``
     - 47

The longest chain sets the shift length, 803 cycles of scan_clk. ASAP7's scan
flop has only an inverted output, so data inverts at each flop along a chain.
The synchroniser stages are not on a chain.

Resets
------

Each reset pin is asynchronous and active low, and must stay low for at least
two cycles of its own clock, with that clock running. A reset of one domain
alone is allowed at any time, and so is any order of release. The logic sees
each reset through a synchroniser, so at power-up all three must stay low
until their clocks run. The core's
ports reopen only once the core has left reset and the mem and reg sides have
acknowledged it, so after the last release the chip waits for STATUS bit 8 or
for ``cand_ready``. mem_rst_n is the AXI ARESETn and must be shared with the
memory fabric, since the block expects the fabric to drop its outstanding
reads with it. It must rise in step with mem_clk, as AXI4 requires. It also
gates ``axi_arvalid`` directly, so the timing model has a combinational arc
from ``mem_rst_n`` to ``axi_arvalid``. Inside the block that path is bounded at
255 ps, the reset bound of 880 ps less the port's output delay. The chip must
keep the block's exceptions on ``mem_rst_n`` (its ``set_max_delay`` and the
hold false path), because the model's arc also serves as an early arc and would
otherwise be timed as an ordinary hold path into the port. Overlapping resets of several domains are allowed but were not
tested.
