Tawny-MXE plan
==============

Tawny-MXE extends candidate matches for one compression pipeline. A candidate
names an anchor in the input stream and the place in the DRAM-resident cache
where the same bytes were seen before. We read a 256-byte window of the cache
around that place, compare it with the stream backward and then forward at 16
bytes a cycle, and send the longest match to the encoder. The block is one flat
level, ``tawny_mxe``, in ASAP7, signed off with core_clk at 1.125 GHz
(888.9 ps) at SS, 0.63 V, 100 C. What is seen at its ports and registers is
given in the Tawny-MXE interface.

We keep the block flat because both one-cycle paths run from the staging macros
into every engine. A partition edge there would put the two tightest paths on
port budgets.

Data flow
---------

A candidate is accepted when a staging slot is free. Its context is written to
the pending-match table at the slot's index, and the window read goes through
the request FIFO to the AXI master on mem_clk. Read beats return by ID into the
return FIFO, cross into core_clk and are written into the staging buffer. When
the eighth beat of a slot is written, the slot has landed. The dispatcher reads
the slot's context from the pending-match table and hands it to a free engine.
The engine compares backward (fresh candidates only) and then forward. A match
that ends goes to the output FIFO and its slot is freed. A match that reaches
the window end parks in its own table entry, and the next 256 bytes are read
into the same slot. Because parking never needs a new slot, it cannot deadlock on
slots. A match that needs stream bytes not yet written gives up its engine in
the same way and waits in its entry.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Clock
     - Job
   * - ``mxe_intake``
     - core
     - candidate skid buffer, intake checks, slot allocation, context write,
       read request
   * - ``mxe_request_fifo``
     - core to mem
     - 8-entry flop FIFO of window reads, Gray pointers
   * - ``mxe_axi_read``
     - mem
     - AR channel, outstanding count, 4 KB split, R acceptance, return FIFO
       writes, draining after a core reset
   * - ``mxe_return_fifo``
     - mem to core
     - 64 beats of 256 bits in four 64x64 two-clock macros, slot and error bits
       in flops, Gray pointers
   * - ``mxe_stage_write``
     - core
     - drains the return FIFO into staging, counts beats per slot, marks
       landing and errors
   * - ``mxe_staging``
     - core
     - two 256x256 macros, 64 slots of 8 lines of 32 bytes
   * - ``mxe_stream_buffer``
     - core
     - stream port, two 256x128 macros banked by word parity, counts ``C`` and
       ``Cw``, slot floors and hold-off
   * - ``mxe_pending_table``
     - core
     - one 64x256 macro holding the context of every slot
   * - ``mxe_dispatch``
     - core
     - landed-slot queue, wake-up of waiting slots, engine assignment, staging
       and stream read-port arbitration
   * - ``mxe_engine`` (``ENGINES`` copies)
     - core
     - operand registers, byte rotators, 16-byte compare, first-mismatch
       encode, pointer update
   * - ``mxe_match_out``
     - core
     - result arbitration, 8-entry output FIFO, match port
   * - ``mxe_regs``
     - reg
     - register port, CTRL, request and acknowledge crossings to the core
   * - wrappers
     -
     - ``mxe_sram_256x256``, ``mxe_sram_256x128``, ``mxe_sram_64x256``,
       ``mxe_regfile_64x64``, ``mxe_clock_gate``, ``mxe_sync``,
       ``mxe_reset_sync``

``ENGINES`` was planned at 4 and may be set from 2 to 6. The value is set once,
from the first synthesis, to come nearest 50,000 placed cells. It changes how
many replays overlap, not the rate, as long as the workload run still meets 12
cycles a candidate.

The first synthesis (Yosys, hierarchy kept, LVT at SS, no scan or buffering)
gave 92,530 cells at 4 engines, with 16,166 to 16,371 cells in each engine and
about 27,000 outside them. The plan had assumed 8,000 an engine. Most of the
engine goes on the operand queues that keep one compare a cycle behind a
two-cycle macro read (3 history lines and 4 stream words, 1,280 flops with
4-input capture muxes), and the rest on the two rotators, the context and the
control. Halving the queues would halve the extension rate, so we keep them.

The outside part is 92,530 - 4 x 16,270 = 27,450 cells, so the first synthesis
gives about 27,450 + 16,270 x ``ENGINES`` cells:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells (estimate)
     - Against 50,000
   * - 2
     - 60,000
     - +20%
   * - 3
     - 76,300
     - +53%
   * - 4
     - 92,500
     - +85%

We set ``ENGINES = 2``, the value nearest 50,000 and the lowest that the
specification allows. Nothing is cut or added to come nearer. The frozen RTL
synthesized to 66,649 cells at 2 engines (run 8), and today's RTL gives 69,097
(run 16), with the match port and select copies of run 13 and the synthesis of
run 14 that keeps every RTL register.

At 2 engines the rate depends on the match mix. An engine is busy from the
cycle in which the context reaches it until it hands over its result or
write-back. Its first forward compare comes 5 cycles after the context (see
Latency), every further 16 bytes take one cycle, a backward pass past 32
bytes adds a few cycles, and the hand-over takes about 2. These are estimates
from the cycle budget, not measurements.

* A window-filling candidate compares 64 bytes backward and up to 192 forward
  and keeps its engine about 21 cycles, so two engines take at most one such
  candidate every 10.5 cycles. The bench reports the window-filling figure on
  its own (16.43 cycles a candidate, CI on 762b36b).
* The uniform mix compares about 90 bytes forward and 32 backward on average
  and keeps an engine about 15 cycles, so two engines could take one
  candidate every 7.5 cycles. The memory's 11.25 cycles a window then sets the
  rate, and the workload run measures 11.25 (CI on 762b36b).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 14 32

   * - Instance
     - Macro
     - LEF size (um)
     - Footprint (um2)
     - Contents
   * - ``u_return.ram0..3``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 4 x 234.1
     - one 256-bit R beat across the four, wclk on mem_clk, rclk on core_clk
   * - ``u_staging.ram0..1``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2 x 2,793.0
     - 64 slots x 8 lines x 32 bytes, bank by line parity, address
       ``{slot, line[2:1]}``
   * - ``u_stream.ram0..1``
     - fakeram_256x128
     - 16.72 x 84.0
     - 2 x 1,404.5
     - latest 8 KB of stream, bank by word parity, word ``(offset >> 4) mod
       512``, address ``word[8:1]``
   * - ``u_pending.ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - slot context

The footprint adds up to 10,887 um2. We write behavioural models of all four macros with the Liberty pin
names, because the kit ships no usable model for fakeregfile_64x64 or
fakeram7_64x256. A write replaces the word, a read during a
write returns the old data, and ``rd_out`` holds while ``ce_in`` is low. Every
macro has one port for each clock and carries a port budget (see Macro port
budgets). Every signal pin of every macro is on its west edge in M4, and
the macros obstruct M1 to M4 only.

Sizes and margins
-----------------

Outline
~~~~~~~

The estimate for standard cells is 7,000 um2 after scan insertion (about
50,000 cells). At 54% utilization the core needs (7,000 + 10,887) / 0.54 =
33,125 um2, which at 1.5:1 gives 222.9 x 148.6 um. We plan 223 x 149 um
(33,227 um2, 53.8%). The outline is confirmed at trial synthesis and fixed at
RTL freeze.

At RTL freeze the floorplan stage derived the outline from the synthesized
area after scan replacement, and it now places the frozen figures. The frozen
RTL (``ENGINES = 2``, 9,177.8 um2 of cells after scan replacement) gives the
outline below, about 12% more area than the estimate, because the design has
about 66,000 cells instead of 50,000. The outline was fixed at RTL freeze, and
the floorplan check fails if it moves. The steps are:

* Cells and macros take 9,177.8 + 10,887.4 = 20,065.2 um2, with the macros at
  their LEF footprints (see Memories).
* At 54% the core needs 20,065.2 / 0.54 = 37,157.8 um2.
* At 1.5:1 the height is the square root of 37,157.8 / 1.5, 157.39 um,
  rounded up to 583 rows of 0.27 um, 157.410 um.
* The width is 1.5 x 157.410 = 236.115 um, rounded to 4,372 sites of
  0.054 um, 236.088 um.
* The core then holds 37,162.6 um2 at 20,065.2 / 37,162.6 = 53.99%.
* The die adds 1.08 um (4 rows, 20 sites) on every side, 238.248 x 159.570 um.
  Its area of 38,017.2 um2 sits under the specification's goal of 38,018 um2.

Cells grew after the freeze to 9,462.8 um2 after scan replacement (run 16), so
today the core is filled to (9,462.8 + 10,887.4) / 37,162.6 = 54.76%. The
floorplan check judges the 54% at the freeze's area and reports today's figure
beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 238.248
     - 159.570
     - 38,017.2
   * - core
     - 236.088
     - 157.410
     - 37,162.6

The core is 1.500:1 and the cells and macros fill 54.0% of it.

Rate
~~~~

A window is 8 beats of 32 bytes, 10.0 ns at 800 MHz or 11.25 core cycles. The
sustained target of 12 core cycles a candidate therefore needs the R channel
busy 94% of the time. The memory latency that the outstanding limit covers
follows from three figures:

* A window crosses a 4 KB boundary at 7 of its 128 base positions (5.5%). A
  window takes 1.055 bursts on average, and 32 bursts are 30.3 windows.
* A burst is outstanding for the memory latency plus its own 8 beats (10 ns).
* At 12 core cycles (10.67 ns) a window, 30.3 windows cover
  30.3 x 10.67 - 10 = 313 ns of latency.

The workload run uses 250 ns, which leaves 63 ns. At 320 ns the rate would fall
to 12.2 cycles.

Macro port budgets
~~~~~~~~~~~~~~~~~~

Each figure counts port cycles in one 12-cycle candidate period, as the RTL
implements them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Memory
     - Port cycles
     - Use
     - Load
   * - staging (2 banks)
     - 24
     - 8 beat writes, line reads from line(A-32) to the stop with two lines of
       look-ahead and never past line 7; restarts and waits read 2 or 3 lines
       again
     - 12 to 15 of 24
   * - pending-match table
     - 12
     - intake write, dispatch read, one write-back and one read for each park
       or wait
     - 2, and 2 more for each park or wait
   * - stream buffer (2 banks)
     - 24
     - 6 word writes at 8 bytes a cycle, word reads from O-32 to the stop and
       up to 3 read ahead past it, never past the window end
     - 15 to 17 typical, about 22 window-filling
   * - return FIFO
     - 8.5 mem, 12 core
     - 8 beat writes on mem_clk, 8 beat reads on core_clk
     - 8 of 8.5, 8 of 12

The stream buffer is the tightest port. Stream writes take their bank in the
cycle after the transfer, ahead of engine reads, and each engine reads each
stream word and history line once. At the full 16 bytes a cycle the writes
alone take 12 port cycles, and window-filling matches then slow down. The
12-cycle rate is specified for match lengths uniform over the first window,
and the window-filling run reports its own figure.

The loads in the table follow from the read rules, with ``W`` the window base,
``A - W`` from 64 to 95 when no clamp applies and ``f`` the forward length:

* Staging. A window brings 8 beats, one write each. The engine reads from the
  line that holds ``A - 32``, which is line 1, to two lines past the line of
  its stop and never past line 7. A match that stops in line 2 reads 4 lines,
  and one that stops in line 5 or later reads 7, so the port carries 12 to 15
  of its 24 cycles.
* Pending-match table. Every candidate takes one intake write and one
  dispatch read, 2 of 12 cycles. A park or a wait adds a write-back and the
  dispatch read of its next run.
* Stream buffer. At 8 bytes a cycle, 12 cycles bring 96 bytes, 6 word writes.
  The engine reads the words from the one that holds ``O - 32`` to the one
  that holds its stop, which is ``(f + 32) / 16`` words plus 1 or 2 by the
  alignment of ``O``, and up to 3 past the stop within the window. The
  shortest match reads 6 or 7 words, 12 or 13 cycles in all. One that stops
  halfway through the window (``f`` near 90) reads 8 or 9 words to its stop,
  17 or 18 cycles in all. A window-filling match reads 14 or 15 words to the
  window end, 2 more when the backward pass goes on to 64 bytes, and nothing
  past the end, 20 to 23 cycles in all.
* Return FIFO. At 12 core cycles a window (10.67 ns) the write side has
  10.67 / 1.25 = 8.5 mem_clk cycles for its 8 beats, and the read side 12
  core cycles for the same 8 beats.

Stream margins
~~~~~~~~~~~~~~

* Intake margin. A stream transfer adds 16 bytes, and the 64-byte margin of
  the age check covers four transfers between the check and the moment the new
  slot's floor holds the stream port.
* Hold-off granularity. Floors are compared at 256-byte blocks. The port can
  stall up to 255 bytes early, once a live slot's lowest byte is 7,937 bytes
  old.
* Read time. At 8 bytes a cycle the stream moves about 2.8 KB during 313 ns of
  memory latency. A candidate accepted with its floor closer than that to the
  age limit may hold the stream until its window lands and its backward pass
  is done.
* A match that parks keeps its forward position as its floor and holds only
  the bytes it still needs, however often it parks.

Ports and budgets
-----------------

Port behaviour is in the Tawny-MXE interface. The table gives the external
delays and what remains inside the block after the setup uncertainty, which is
the period less the delay and the uncertainty. On the candidate port, for
example, 888.9 - 320 - 25 = 544 ps remain in each direction, and on the AXI
inputs 1,250 - 685 - 30 = 535 ps.

The constraints count every port delay from the mean clock arrival at the
block's registers, so the insertion delay (up to 350 ps on core_clk) is not
taken from the budget. A port register whose clock arrives away from the mean
gains or loses the difference, though. Port registers are therefore placed at
the pins and kept within 30 ps of the mean clock arrival, inside sign-off's
bound of 5% of the period (44.4 ps on core_clk). The slack that the block
leaves of each budget is given in the Tawny-MXE integration notes, section
Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 14 14 16 20

   * - Interface
     - Side
     - Clock
     - In / out delay (ps)
     - Left in / out (ps)
     - Pins
     - Logic behind
   * - candidate
     - west
     - core_clk
     - 320 / 320
     - 544 / 544
     - 130
     - ``mxe_intake``
   * - stream
     - west
     - core_clk
     - 445 / 445
     - 419 / 419
     - 130
     - ``mxe_stream_buffer``
   * - match
     - east
     - core_clk
     - 355 / 355
     - 509 / 509
     - 98
     - ``mxe_match_out``
   * - AXI4 read
     - north
     - mem_clk
     - 685 / 625
     - 535 / 595
     - 336
     - ``mxe_axi_read``
   * - registers
     - south
     - reg_clk
     - 5,000 / 5,000
     - 4,700 / 4,700
     - 79
     - ``mxe_regs``
   * - scan
     - south
     - scan_clk
     - set in the shift constraints
     -
     - 33
     - scan chains

The delay of each interface applies to both directions of it, since the ready
signal runs against the data. Drivers are BUFx4_ASAP7_75t_L and loads are 5 fF.
The minimum port delays are 0, so every input register's hold check carries
its full clock insertion. There are 526 input bits on core_clk and mem_clk. The
hold-buffer budget of 10% of 7,000 um2 is 700 um2, about 12,000 HB1xp67 cells,
which is about 23 cells for each of those bits before scan chains and the skew
schedule take their share. The first routed run gives the real figure.

Latency
-------

The bound and its conditions are in the Tawny-MXE interface, section Latency.
A plain registered chain from the last beat's staging write to
``match_valid`` takes 9 cycles, and the design uses two bypasses:

* The landed-slot queue is bypassed when it is empty and an engine is free, so
  the dispatcher reads the pending-match table in the cycle after landing.
* The engine issues its first forward reads before the backward result is
  known. The forward compare then follows the backward compare without a gap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle after the staging write
   * - last beat written into staging, slot marked landed
     - 0
   * - landing seen, queue bypassed, idle engine picked, pending-match table
       read at the beat's slot
     - 0
   * - context in the engine's registers
     - 1
   * - two staging lines and two stream words requested, one per bank
     - 2
   * - operands captured, the next reads issued before the backward result
     - 3
   * - backward compare of ``[A-32, A-16)``
     - 4
   * - backward compare of ``[A-16, A)``, so ``b`` is known up to 31
     - 5
   * - forward compare of ``[A, A+16)`` and of byte ``A+16``, which ends a
       match with ``f <= 16``
     - 6
   * - forward compare of ``[A+16, A+32)`` and of byte ``A+32``, or the output
       register loaded for a match that ended in cycle 6
     - 7
   * - ``match_valid`` high (``f <= 16`` / ``f <= 32``)
     - 7 / 8

An anchor longer than 16 bytes takes one forward step for every further 16
bytes before the match can end, which is the listed deviation of the
Tawny-MXE design review, case C3. The return FIFO crossing before the staging
write is a Gray pointer through a two-flop synchroniser, the pop, and the
registered read of the macros.

Windows
-------

The window and read rules are in the Tawny-MXE interface, sections Window reads
and Park and replay. The intake computes the base ``W`` and pushes the slot and
``W`` into the request FIFO. The AXI master splits a window at a 4 KB boundary
into two bursts with the same ID and counts bursts against the limit of 32. The
slot number serves as ARID, because a slot issues a new window only after its
last beat has returned. The stage writer counts 8 beats per slot and keeps a
failed flag per slot from ``axi_rresp``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Sinks
   * - core_clk
     - 888.9 ps
     - 25 / 10 ps
     - everything except the AXI master and the register block
   * - mem_clk
     - 1,250 ps
     - 30 / 10 ps
     - ``mxe_axi_read``, FIFO write sides, return macro wclk
   * - reg_clk
     - 10 ns
     - 300 / 10 ps
     - ``mxe_regs``
   * - scan_clk
     - 10 ns
     - 300 / 10 ps
     - every scan flop in shift mode

The functional clocks are asynchronous to each other. There are two modes:

* ``func`` has scan_en at 0 and core_clk, mem_clk and reg_clk on their pins.
* ``shift`` has scan_en at 1 and scan_clk created on the three functional clock
  pins, where the chip's clock controller puts it. The block has no clock mux,
  and none adds to the insertion delay.

Every crossing is one of three schemes: a two-flop synchroniser, a Gray-pointer
FIFO, or a request and acknowledge handshake. Each is bounded by set_max_delay
of 0.88 ns with its hold check removed. We use no clock groups between
functional clocks.

In shift mode scan_clk reaches the three domains through trees of different
insertion delay, so the crossings become paths within one clock that miss hold
by up to 186 ps. The shift constraints remove their hold check. Each of them
ends at a synchroniser's first stage, which is on no chain, or at the D pin of
a scan register, which loads SI while scan_en is high. Nothing that they carry
can therefore reach a chain. Two own checks hold the hand-off to this. A
structural check (``scripts/check_shift_exceptions.tcl``) reads the shift
constraints in the timer, lists every endpoint that a hold exception covers,
and requires each to be a synchroniser first stage on no chain or the D pin of
a scan flop whose SE is driven from scan_en through buffers only. The scan
shift simulation then holds each of those D pins unknown for the whole shift,
and every chain must still return its pattern. Hold buffers on these paths would sit on the
functional D logic and cost its setup.

Resets
------

Each reset pin goes through ``mxe_reset_sync`` in its own domain, and the logic
sees a synchronous active-high reset, because no ASAP7 scan flop has an
asynchronous reset. The reset is also held as a four-phase request to every
other domain that it touches until that domain acknowledges it, so a core reset
of a few cycles between two reg_clk edges is still seen. Both sides of a FIFO
crossing stop before any pointer changes and keep their ports closed until the
synchronised pointers are equal again.

* A core reset clears every core unit. The AXI master clears its FIFO sides,
  drains and discards the outstanding reads, issues nothing new until none is
  outstanding, and then acknowledges. The register block acknowledges and sends
  CTRL again. The core's ports reopen after both acknowledgements.
* A mem reset is the AXI ARESETn, shared with the fabric. The core clears its
  FIFO sides and receives one pulse on which it ends every slot whose window
  has not landed.
* A reg reset returns CTRL to 0, and the core's copy follows.

Every clock gate is forced on while its domain is in reset, to make sure that
FIFO pointers behind a closed gate still see the reset. The outcome at each port is given in
the Tawny-MXE interface, section Resets.

Scan and clock gates
--------------------

Every register is on a scan chain except the synchroniser stages, and no chain
ends on a synchroniser's first stage. No lockup latch is needed, because chains
stay inside one clock domain. There are 14 chains on core_clk, 1 on mem_clk and 1 on
reg_clk, on ``scan_in[15:0]`` and ``scan_out[15:0]``. In the RTL
``scan_in`` is unread and ``scan_out`` is tied to 0, and the chains are built at
scan insertion with balanced lengths.

Clock gates are ICGx1_ASAP7_75t_L cells behind ``mxe_clock_gate``, with SE on
scan_en and ENA forced high while the domain is in reset. There is one gate for
each engine, one for the stream write path, one for the output FIFO and one for
the register file.

Clock tree and skew schedule
----------------------------

The core_clk insertion delay must stay at or below 350 ps. We use SLVT clock
buffers of the BUFx12 class on M5 and above, with the root at the centre of the
sinks and core_clk entering mid-south at the mouth of the staging channel.
Unscheduled flops stay within 80 ps of each other, and registers on port paths
stay within 30 ps of the mean arrival.

The skew schedule has four groups, each with a planned offset from the mean
arrival of the unscheduled flops of its clock:

* engine loop registers, planned early, so that the loop launches sooner and
  the staging read, which has slack, captures sooner. Some of them are also
  port registers, so their offset stays within the 30 ps port bound (-25 ps),
* staging macro clock pins, at zero unless trial timing shows a reason,
* the other macro clock pins on core_clk, and the return macros' write clocks
  on mem_clk, at zero unless trial timing shows a reason.

Each group must land within 15 ps of its plan at SS and at FF. An offset built
from clock cells scales with their delay. If a cell's delay at SS is ``r``
times its delay at FF, an offset that is ``x`` at SS is ``x / r`` at FF. Both
must lie within 15 ps of the planned offset ``d``, which is possible only when

``d <= 15 (r + 1) / (r - 1)``.

For example a ratio of 2 allows 45 ps. The cap is set from the measured ratio of
the clock cells and stays well below the 150 ps ceiling. Early offsets are
preferred because they also lower insertion, and a late offset needs room under
both the insertion and the hold-buffer budgets. The schedule is a committed file
that the clock-tree stage applies and a project script measures at SS and FF.

The clock trees use SLVT BUFx12f and BUFx16f cells. Their ratio came out at
1.631 on the first tree (run 4) and at 1.64 summed over every tree buffer after
the clock-tree stage, so the cap is 15 x 2.64 / 0.64 = 62 ps. Every planned
offset lies within it.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 10 34

   * - Group
     - Clock
     - Clock pins
     - Plan (ps)
     - Chosen from
   * - ``loop_registers``
     - core_clk
     - ``position``, ``stream_shift`` and ``history_next`` of every engine
     - -25
     - the slacks below
   * - ``staging_macros``
     - core_clk
     - both staging macros
     - 0
     - the staging read keeps +258.1 ps at placement (run 8), and an early
       macro clock would take its time from the loop
   * - ``core_macros``
     - core_clk
     - both stream macros, the pending-match table, the read clocks of the
       return macros
     - 0
     - no trial run showed a path that needs an offset
   * - ``return_writes``
     - mem_clk
     - the write clocks of the return macros
     - 0
     - no trial run showed a path that needs an offset

The loop registers' offset follows from three runs:

* After the trial placement at 4 engines the engine loop had -365.2 ps and
  the staging read +149.1 ps (run 1), so the loop registers go early.
* At a plan of -50 ps the loop kept +55.4 ps at placement (run 8), but a loop
  register that is also a port register sat 49.1 ps early at SS (run 9),
  beyond sign-off's bound of 44.4 ps for port registers.
* At -25 ps such a register stays within 25 + 15 = 40 ps of the mean even
  when its group lands 15 ps off plan. Counting the offset one for one, the
  loop keeps about +30 ps at run 8's placement, which is an estimate.

The achieved offsets of run 12 are in the Tawny-MXE skew schedule, and those of
the closing database are under Closing figures.

Floorplan
---------

The core is 236.1 x 157.4 um in two tiers. Every macro is placed R0 or MY, and its
pins face east or west in M4. Each macro has a 2 um halo, and soft blockages go
in channel mouths if global routing overflows there.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Macro
     - Orient
     - Lower left in the block (um)
     - Placement
   * - ``u_stream.ram0`` (B0)
     - MY
     - 1.080, 1.104
     - west end of the south tier, pins east into the stream channel
   * - ``u_stream.ram1`` (B1)
     - R0
     - 40.800, 1.104
     - across the 23 um stream channel from B0, pins west
   * - ``u_staging.ram0`` (S0)
     - MY
     - 57.520, 1.104
     - back to back with B1, pins east into the staging channel
   * - ``u_staging.ram1`` (S1)
     - R0
     - 147.478, 1.104
     - across the 56.7 um staging channel from S0, pins west
   * - ``u_return.ram0``, ``ram1``
     - MY, R0
     - 90.404, 130.416 and 110.764, 130.416
     - north edge above the staging channel, facing across a 12 um channel
   * - ``u_return.ram2``, ``ram3``
     - MY, R0
     - 119.124, 130.416 and 139.484, 130.416
     - next pair, facing across a 12 um channel
   * - ``u_pending.ram``
     - R0
     - 203.818, 111.600
     - north-east corner, pins west

The positions are those of the floorplan stage on commit 89795ca, whose RTL
and flow settings are those of run 16. The script finds the macros by query,
places them from their LEF sizes and the channel widths, and checks halos and
orientation. The core's lower left corner is at 1.08, 1.08.

* B0 starts at the core's west edge, and B1 follows across the 23 um stream
  channel. S0 is back to back with B1, so it starts at
  1.08 + 16.72 + 23.0 + 16.72 = 57.52 um.
* The staging channel is centred on the core's middle (x 119.124), so it is
  2 x (119.124 - 90.770) = 56.71 um wide, above its 40 um minimum. S1 then
  runs from 147.48 to 180.73 um.
* The four return macros (8.36 x 28.0 um) form two facing pairs with 12 um
  channels, 4 x 8.36 + 2 x 12 = 57.44 um, centred over the staging channel
  against the north edge. The pending-match table (33.25 x 46.8 um) takes the
  north-east corner.
* The north tier takes the 71.4 um of the core above the south tier. Between
  the halos of the south tier (y 87.1) and of the return macros (y 128.4),
  standard-cell rows run the full width for 41.3 um.

The logic sits in the tiers as follows.

* The south tier runs from y 0 to 86, the 84 um macros and their halos. The
  stream logic sits in the stream channel next to the stream pins. The
  engines' operand registers and bank selects sit in the staging channel and
  above it. The east strip (from x 171 to the east edge) holds the output FIFO next to the
  match pins and the register block next to the register pins.
* The north tier holds the return macros above the staging channel with the AXI
  master between them and the AXI pins. Read data runs south into the
  staging channel. Intake and request logic sit in the north-west near the
  candidate pins, and the engines fill the rest of the middle.

Pins are placed by side on M4 (west, east) and M5 (north, south):

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pins
     - Contents
   * - west
     - 261
     - candidate port on the north half, stream port on the south half next to
       the stream banks, core_rst_n
   * - east
     - 98
     - match port, level with the output FIFO
   * - north
     - 338
     - AXI4 read master over the middle of the edge, mem_clk, mem_rst_n
   * - south
     - 115
     - register port, reg_clk and reg_rst_n in the east part, scan ports,
       core_clk at the mouth of the staging channel

Signals route on M1 to M7. Every third M7 track across the block is kept free
for chip routes between pipelines, by routing obstructions and in the via
placement of the power grid. M5 to M7 run over the macros, which obstruct
only M1 to M4.

Power grid and IR
~~~~~~~~~~~~~~~~~

* M1 and M2 rails follow the standard-cell rows.
* M5 and M6 stripes cover the core and join the macros' M4 supply pins over
  each macro.
* M8 and M9 straps carry the supply across the block, and the block's supply
  pins are on M9, where the chip grid joins it.

Static IR drop is held to 3% per rail. The block is one level and takes the
whole budget, with the M9 supply pins as sources. The macros draw 21.5 mW
together: 4.0 mW for each staging macro, 2.5 mW for each stream macro and for
the pending-match table, and 1.5 mW for each return macro. Standard-cell power
comes from the activity of the workload run.

Timing plan
-----------

Two paths stay at one cycle and set the clock plan.

* The staging read runs from the macro clock (218 ps access, derated 10% as a
  typical-only view) through the wire out of the channel and a bank select into
  an engine operand register. The estimate at SS is at most about 550 ps, which
  leaves at least 338 ps.
* The engine advance loop runs from the operand registers through the byte
  rotator, the byte compare, the first-mismatch encode, the pointer select and
  the staging port's address select to the macros' address pins (50 ps setup).
  The estimate is 560 to 880 ps of 889 ps, which makes it the tight half. Splitting it
  would halve the extension rate.

The two halves form one two-cycle loop, so the skew schedule moves slack from
the read to the loop instead of splitting either. Early loop registers move hold
work onto the staging macros' inputs and onto the scan chains at FF. Hold is
fixed at FF and SS after the tree, within the hold-buffer budget. LVT is the
main flavour, and SLVT is allowed on at most 25% of cells. These figures are
estimates until trial placement gives both halves at SS.

Timing margins
--------------

Sign-off times every path at SS, TT and FF with the constraints of its mode. The
constraints carry the specification's figures, and the flow adds margins of its
own at each repair, so that the more exact parasitics of a later stage still
find slack.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Constraint
     - Value
     - Source
   * - setup uncertainty
     - core_clk 25 ps, mem_clk 30 ps, reg_clk and scan_clk 300 ps
     - the specification
   * - hold uncertainty
     - 10 ps on every clock
     - the specification
   * - on-chip variation
     - every delay early x0.95 and late x1.05
     - the specification's 5%
   * - SRAM macro cells
     - early x0.90 and late x1.10
     - the kit's SRAM views are typical only
   * - port drivers and loads
     - BUFx4_ASAP7_75t_L, 5 fF
     - the specification

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 24 16

   * - Stage
     - Parasitics
     - Setup repair
     - Hold repair
     - Slew and capacitance
   * - placement
     - estimate, signal wires at 1.6 x R and 1.1 x C
     - 20 ps margin
     - not run
     - 20% margin
   * - clock tree
     - as placement, clock wires as M5
     - 30 ps margin
     - 20 ps margin keeping 10 ps of setup, in func and then in shift with
       the data inputs left to the func repair
     - not run
   * - global route
     - global routes
     - 10 ps margin, 6 passes
     - 10 ps margin keeping 10 ps of setup
     - 20% margin
   * - ECO rounds 1 and 2
     - global routes for setup and slew, extracted wires for hold and slew
     - 5 ps margin, sizing and pin swaps only
     - 10 ps margin keeping 5 ps of setup; a delay cell on an input port
       that a failing setup path runs through is taken out first
     - 20% margin
   * - ECO round 3
     - extracted wires, placement estimate for moved clock roots
     - not run
     - 10 ps margin keeping 5 ps of setup, data inputs left to round 2
     - not run

The figures come from these runs:

* Wire estimate. On run 12's routed database the placement estimate read
  -1.1 ps where the extracted wires gave -44.4 ps. Net by net, extraction had
  1.61 times the estimated resistance on the 70,482 nets under 5 fF, whose
  resistance is mostly vias, and 1.33 times over all 75,042 nets. Its
  capacitance was 1.04 to 1.10 times the estimate. Scaled by 1.6 and 1.1, the
  estimate of the same database read -44.2 ps and TNS -4.02 ns, against
  -44.4 ps and -3.50 ns extracted. The overall ratios (1.33 and 1.06) read
  -25.2 ps and a larger pair (2.0 and 1.15) -88.8 ps, so we took the pair that
  matches the worst slack (run 16).
* Setup margins. The clock-tree stage repairs setup to 30 ps, because routed
  setup at SS fell 75 ps below the placement estimate in run 9. With the
  corrected estimate, run 16 read -25.6 ps at placement, +10.8 ps after the
  clock-tree repair, +10.7 ps after the repair on global routes and +4.5 ps on
  the extracted wires. The estimate is therefore now pessimistic, and the
  margins before global route are not reached. The global-route margin of
  10 ps left 4.5 ps after routing, and the ECO then repairs to 5 ps by sizing
  alone.
* Hold margins. The clock-tree stage has repaired hold to 20 ps since run 10.
  Run 9, before it, routed with func hold at -9.4 ps at SS and -16.2 ps at FF.
  Hold repair before the ECO keeps 10 ps of setup. In run 12, without that
  margin, the clock-tree stage put a 123 ps HB4xp67 at the output of engine
  0's position register for a hold path of about +21 ps at FF, in front of a
  setup-critical select (run 16's record). With the 10 ps hold margin at
  global route, run 16 read +9.6 ps at SS and +1.4 ps at FF in func on the
  extracted wires, and -2.9 ps at FF in shift, which the ECO's repair on the
  extracted wires is meant to close.
* Slew and capacitance margins. With a 20% margin, repair treats 80% of each
  limit as the limit, 256 ps of the library's 320 ps for slew, which sign-off
  also uses. Run 16 raised the margin from 10% together with its other
  changes, and its routed database then missed slew on 3 pins at SS, against
  93 in run 12. The ECO's repair on the extracted wires took those out
  (runs 20 and 22).
* ECO margins. A hold buffer placed for the 10 ps margin on an input port
  cost setup twice once routed (-23.7 ps in run 20's first round, -16.3 ps
  in run 22's first routed try of round 3), because the resizer judges the
  new net on its estimate. Round 2 therefore takes such buffers out again,
  and round 3 repairs no hold from the data inputs.
* Skew schedule in the ECO. The clock-tree estimate of single macro clock
  nets is off by -25 to +9 ps against extraction (run 22), so the ECO
  trims the groups on the extracted wires. Resizing cannot take out wire
  delay, so round 3 moves a late macro unit's root toward its pin, which
  took the return writes from 25.8 to 9.1 ps from plan at SS (run 22).

Closing figures
---------------

The table holds the figures of the closing database, run 22's hand-off after
its third ECO round, from the sign-off run on it and the project's own
checks. A figure from another run names it. Figures that include a macro path
or a macro clock pin rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 38 16

   * - Target
     - Limit
     - Result
     - Run
   * - setup, func
     - no negative slack
     - SS +4.1, TT +169.1, FF +230.7 ps
     - 22
   * - hold, func
     - no negative slack
     - SS +29.3, TT +20.1, FF +10.9 ps
     - 22
   * - setup, shift
     - no negative slack
     - SS +818.6, TT +839.5, FF +850.6 ps
     - 22
   * - hold, shift
     - no negative slack
     - SS +29.3, TT +19.0, FF +7.9 ps
     - 22
   * - slew
     - at most 320 ps
     - none over, worst 255.0 ps at SS and 250.8 ps at FF
     - 22
   * - cells
     - about 50,000
     - 69,097 after synthesis, 80,593 placed, at ``ENGINES = 2``
     - 22
   * - utilization at floorplan
     - 54% at RTL freeze
     - 53.99% at the freeze's area, 54.76% today
     - 22
   * - SLVT cells
     - at most 25%
     - 7.22% (5,818 of 80,593)
     - 22
   * - core_clk insertion delay
     - at most 350 ps
     - SS 294.0 ps, FF 213.8 ps
     - 22
   * - skew among unscheduled flops (SS / FF)
     - at most 80 ps
     - core_clk 58.1 / 60.6 ps, mem_clk 20.8 / 24.0 ps, reg_clk 10.2 / 8.9 ps
     - 22
   * - skew schedule, worst from plan (SS / FF)
     - 15 ps
     - loop registers 10.4 / 11.8 ps, staging macros 2.8 / 3.2 ps, other
       core_clk macros 6.8 / 7.0 ps, return writes 9.1 / 4.7 ps
     - 22
   * - port registers from the mean arrival
     - 44.4 ps
     - farthest 15.3 ps (mem_clk at FF)
     - 22
   * - hold buffers
     - under 10% of cell area
     - 8.13% (887.5 of 10,911.6 um2)
     - 22
   * - static IR drop
     - at most 3% per rail
     - VDD 2.17% (15.2 mV), VSS 1.80% (12.6 mV)
     - 22
   * - DRC, LVS
     - clean
     - pass (DRC on 77 of 384 windows), router 0 violations
     - 22
   * - candidate rate
     - at most 12 cycles
     - 11.25 cycles
     - 22
   * - window-filling rate
     - reported
     - 16.43 cycles
     - 22
   * - latency at the ports, anchors up to 16 bytes
     - 13.41 core cycles
     - 13.35 core cycles; longer anchors add a cycle for every further
       16 bytes (review case C3, open)
     - 22

Verification plan
-----------------

The Python reference model takes the stream, the cache image, the candidates
with the stream count at each acceptance, and the read responses, and gives the
set of matches and the counter values. Cache bytes that a case does not set
follow a fixed pattern, with ``a`` the 48-bit byte address, ``a[n+7:n]`` its
bytes and every product taken mod 256:

``byte(a) = (151 a[7:0] + 89 a[15:8] + 53 a[23:16] + 31 a[31:24] + 17 a[39:32]
+ 7 a[47:40] + 0x5A) mod 256``

The slot protocol was model-checked in Murphi before its RTL was written. Two
slots and two engines never leave a landed slot without an engine, so both
models use three slots: the message model with two beats a window, and the
pipeline model with two engines. ``make model`` runs both outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Model
     - Size
     - States
     - Checks
   * - ``slot_messages``
     - 3 slots, 2 beats a window, FIFOs 2 deep, 3 bursts outstanding
     - 61,214
     - unexpected messages, ARID ownership, landed data, per-ID order,
       progress after resets
   * - ``dispatch_pipeline``
     - 3 slots, 2 engines, 2 lines a window, 3-word stream
     - 4,483,628
     - one engine per slot, no read of an unwritten context, line or stream
       word, no deadlock in a drain from any state

Both find no error. The slot states are FREE, CONTEXT, REQUEST, READ, QUEUED,
ENGINE and WAIT. We removed one rule at a time in variants of the models, and
each variant failed. The rules that this fixed in the RTL are:

* A request is pushed only after its context write, and never while the core's
  ports are closed (otherwise dispatch reads an unwritten context, or the
  request is lost after a mem reset and the slot never ends).
* A match that waits on the stream gives up its engine, and the floor follows
  the forward position after a park or wait. Without either rule every engine
  can wait while a queued slot holds the stream off.
* The core reset is acknowledged only after no burst is outstanding and no AR
  is offered, and the second burst of a split window is dropped. Otherwise a
  stale beat lands in a reused slot.
* A mem reset clears the request FIFO too and ends every slot in READ.
* The beat count restarts at 0 for every window.
* ``strm_ready`` is computed from the count after the current transfer, and the
  age check keeps its 64-byte margin.

The pipeline model tracks floors by the word instead of 256-byte blocks, lets
an engine take one step a cycle without its read pipelining, and leaves out the
delay of the return data, output back pressure, core reset and a full request
FIFO (the message model covers the last two). The message model leaves out Gray
pointers and synchroniser delays, and the register domain. Rumur's liveness
proof of the pipeline model did not finish in 10 minutes, so it uses the
stuttering check, which cannot see a cycle of several states. Each
counterexample became a generated case or a directed bench run.

The self-checking testbench is written from the Tawny-MXE interface by another
author than the RTL's. Its runs take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - test=workload
     - sustained candidates with match lengths uniform over the first window,
       memory answering a beat each mem_clk after 250 ns, stream at 8 bytes a
       core cycle. Prints ``FIGURE candidate_cycles`` and gives the activity
       for power.
   * - test=fill
     - window-filling matches, with their own rate figure
   * - test=replay
     - matches parking two and more times with the stream at 8 bytes a cycle,
       stream stall cycles printed and bounded
   * - test=stream
     - candidates before and just after their anchors' bytes, long matches
       waiting on the stream with every engine busy, STREAM_END cases
   * - test=errors
     - SLVERR beats in fresh and parked windows, ERR_ADDR
   * - test=stalls
     - ``axi_arready`` and ``match_ready`` stalls, out-of-order interleaved
       returns, 4 KB splits
   * - test=age
     - stream start with offsets below 64, intake boundaries at the age limit,
       one byte inside and one outside, with the stream at full rate
   * - test=reset_core
     - core reset alone in mid-traffic, a short core reset between two reg_clk
       edges, a reset with a full output FIFO and ``match_ready`` low, an
       access in the first cycle after the reset
   * - test=reset_mem
     - mem reset alone with reads outstanding, memory dropping its reads, an
       access in the first cycle after the reset
   * - test=reset_reg
     - reg reset alone during accesses, CTRL copy, an access in the first cycle
       after the reset
   * - test=regs
     - every register, unmapped addresses, CTRL and STREAM_END ordering
   * - test=cases
     - cases generated by the model (every anchor alignment mod 32, addresses
       near 0 and 2^48, long and false anchors), and lone candidates that
       measure the latency bound

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation (Icarus) in which no control output is unknown after
reset, the skew schedule check at SS and FF, and the floorplan check of
utilization, halos, pin sides, macro orientation, chains and routing layers.
