Tawny-MXE integration notes
===========================

The chip places four copies of ``tawny_mxe``, one for each compression
pipeline. Each copy is a hardened block with its own clock trees, power grid up
to M9 and scan chains. These notes give what the chip level needs to place,
route, clock, power and time the block. Port behaviour is in the Tawny-MXE
interface, and the floorplan and clock plan are in the Tawny-MXE plan.

Hand-off views
--------------

``make eco`` writes the views of the routed block into ``build/flow/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tawny_mxe.gds``
     - layout, standard cells merged from the kit; the SRAM macros have no
       layout in the kit, so their cells are empty
   * - ``tawny_mxe.lef``
     - abstract with pins and obstructions on M1 to M7 and the supply pins on M9
   * - ``tawny_mxe.pins.txt``
     - pin order: side, pin, layer and position along the side in um
   * - ``tawny_mxe.v``
     - netlist without filler, decap and tap cells
   * - ``tawny_mxe_ss.spef``, ``_tt``, ``_ff``
     - parasitics; ASAP7 has one set of extraction rules, so the three files
       are equal
   * - ``tawny_mxe_ss.lib``, ``_tt``, ``_ff``
     - timing views in func mode, each written in a session with only its
       corner loaded
   * - ``tawny_mxe_func.sdc``, ``tawny_mxe_shift.sdc``
     - constraints of the two modes as the tools read them

The timing views are written with ideal drive on the inputs and no source
latency, so that the chip's own clock driver and input drivers are counted
once. The SRAM views are typical only, and every figure that depends on them
is an estimate.

Pins
----

The signal pins lie on M4 (west and east) and M5 (north and south), grouped
by interface as the plan's floorplan section gives them. The middle of the
north edge above the return macros carries no pins. core_clk enters
mid-south at the mouth of the staging channel, mem_clk and mem_rst_n on the
north edge, core_rst_n on the west edge, and reg_clk and reg_rst_n on the
south edge in its east part. The block's supply pins VDD and VSS are
straps on M9.

Routing over the block
----------------------

Every third M7 track across the block is kept free of block wires and grid
vias, for chip routes between pipelines. M8 and M9 carry only the block's
power straps. The chip grid joins the block on its M9 straps.

Clocks and modes
----------------

In functional mode core_clk, mem_clk and reg_clk arrive on their own pins and
are asynchronous to each other. In scan shift the chip's clock controller puts
scan_clk on all three pins, and scan_en is held high. The block has no clock
mux. The chip should balance to the insertion delay that the timing views give,
which includes the block's own trees.

Scan
----

There are sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
inside one clock domain, so no lockup latch is needed at the chip level
either. The chains are stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - ``scan_in[0]`` to ``scan_in[13]``
     - core_clk
     - 643 or 644
   * - ``scan_in[14]``
     - mem_clk
     - 801
   * - ``scan_in[15]``
     - reg_clk
     - 49

ASAP7's scan flop has only an inverted output, so data inverts at each flop
along a chain. The synchroniser stages are not on a chain.

Resets
------

Each reset pin is asynchronous and active low, and is held for at least two
cycles of its own clock. A reset of one domain alone is allowed at any time.
mem_rst_n is the AXI ARESETn and must be shared with the memory fabric, since
the block expects the fabric to drop its outstanding reads with it.

Power and IR drop
-----------------

The block takes the whole 3% static IR budget of its rails, with its M9
supply pins as the sources. A chip grid that drops voltage before those pins
adds to the block's own drop.
