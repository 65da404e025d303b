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
The engine compares backward (fresh candidates only) and then forward. While
the window is received, the anchor comparator compares each line with the
stream as it is written, from the anchor's first byte on. When it has found
the end of the match by the time the engine looks, the engine makes no forward
step (see Anchor comparison). A match that ends goes to the output FIFO and
its slot is freed. A match that reaches the window end parks in its own table entry, and the next 256 bytes are read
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
   * - ``mxe_anchor_check``
     - core
     - compares each staged line with the stream from the slot's start
       position, in four lanes loaded from the pending-match table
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
many replays overlap. At 2 engines it also sets the rate of several workloads
(see Rate).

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

At 2 engines the rate depends on the match mix and on the stream load. An
engine is busy from the cycle in which the context reaches it until it hands
over its result or write-back. Its first forward compare comes 5 cycles after
the context (see Latency), every further 16 bytes take one cycle, a backward
pass past 32 bytes adds a few cycles, and the hand-over takes about 2.

* The uniform mix compares about 90 bytes forward and 32 backward on average
  and keeps an engine about 15 cycles when the comparator has settled its
  window, so two engines could take one candidate every 7.5 cycles, and the
  memory's 11.25 cycles a window would set the rate.
* That holds only while the comparator's four lanes reach most windows. A
  lane is taken at a window's first beat and freed when an engine starts that
  slot. Once landed slots queue for the engines, a lane is held for hundreds
  of cycles, most windows land without a lane, and the engines walk them at
  about 23 cycles a window. With 2 engines the queue then grows until every
  slot is taken, and the rate settles at about 12 cycles a candidate, set by
  the engines. The spread workload reaches this state and misses 12. The
  offset-order workload reaches it later and stays just under 12, since its
  engines wait less for stream reads (run 35's record, section Rate over
  seeds). Taking landed slots that hold a lane ahead of the others frees the
  lanes, but it starts the youngest windows first, whose stream bytes are
  often not yet written, and it holds woken slots back until their floors
  stop the stream port. A trial outside the RTL was slower at both leads
  and broke the hold-off rule, so it is not in the RTL.
* A window-filling candidate compares 64 bytes backward and up to 192 forward.
  The cycle budget gives about 21 engine cycles for it. With the stream idle
  the bench's window-filling figure comes to about 29 engine cycles a
  candidate at two engines, so the engines, not the memory, set the rate. We
  have not broken those 29 cycles down by cause.
* A stream source that offers a word every cycle, paced only by the
  hold-off, takes up to 16 stream port cycles of every 12 and leaves the
  engines' reads waiting, so both mixes slow down (see Rate).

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

The core is 1.500:1 and the cells and macros fill 54.0% of it. Later changes
with their reasons add cells inside the same outline. The floorplan check
judges utilization at the freeze's area and reports today's figure beside it
(54.76% before the anchor comparator). The first RTL of the comparator added
2,696 um2 of cells before scan replacement (about 62%). The lane design adds
899.3 um2, and the floorplan stage reports 57.3% (10,405.3 um2 of cells after
scan replacement).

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

The bench measures the rate under seven workloads. All of them have one window
a candidate, memory latency 250 ns with 32 reads outstanding, beats back to
back, ``axi_arready`` and ``match_ready`` high, and anchors of 4 to 16 bytes
(1 to 32 in the spread workload). Each candidate is offered once the one
before it is accepted and, in the offset-order workloads, once the stream
count reaches its lead. The uniform mix has a backward extension from 0 to 64
bytes and the match ending anywhere in the window, and the window-filling mix
has ``b = 64`` and the match ending at the window's last byte. A stream at 8
bytes a core cycle is a source that offers a word in half the cycles and holds
it until it is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - Mix
     - Stream
     - Candidates
     - Bench figure
   * - uniform
     - 8 bytes a core cycle
     - 384, 88 bytes apart, each offered when ``C`` reaches 2048 bytes below
       its offset, so they arrive in offset order 2048 bytes ahead
     - ``candidate_cycles``
   * - uniform
     - 8 bytes a core cycle, from ``C = 16384``
     - 1,200, each made when it is offered, with ``O`` drawn from ``C`` to
       ``C + 2048``, ``L`` from 1 to 32 and a cache region of its own
     - ``candidate_spread_cycles``
   * - uniform
     - idle
     - 384, made when offered, 300 to 1200 bytes behind ``C``
     - ``candidate_idle_cycles``
   * - uniform
     - a word offered every cycle
     - 384, made when offered, 300 to 1200 bytes behind ``C``
     - ``candidate_full_cycles``
   * - window-filling
     - 8 bytes a core cycle
     - 256, as for ``candidate_cycles``
     - ``fill_candidate_cycles``
   * - window-filling
     - idle
     - 384, as for ``candidate_idle_cycles``
     - ``fill_idle_cycles``
   * - window-filling
     - a word offered every cycle
     - 384, as for ``candidate_full_cycles``
     - ``fill_full_cycles``

Each workload runs eight times in its bench run, each time from another seed,
and the figure is the worst of the eight. The rate is taken over the last
three quarters of the candidates (the last half for the window-filling mix at
8 bytes a core cycle), and for the spread workload between the acceptances of
candidates 200 and 1,100. ``candidate_cycles`` and
``fill_candidate_cycles`` are goals of at most 12.

At ``ENGINES = 2`` one candidate per 12 core cycles holds for the uniform mix
with the stream idle and with the stream at 8 bytes a core cycle and the
candidates in offset order 2048 bytes ahead. It is missed for the uniform mix
at leads spread from 0 to 2048 bytes, for the uniform mix with a stream
offered every cycle, and for the window-filling mix at every stream load. The
README's table of targets and results gives each figure.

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
     - 8 beat writes, one comparator read of each line it compares, engine
       reads of the lines below the anchor and two of look-ahead (more with a
       restart), and a whole forward walk after a short lookup
     - about 18 of 24
   * - pending-match table
     - 12
     - intake write, dispatch read, comparator read at a window's first beat,
       one write-back and one read for each park or wait
     - 3, and 2 more for each park or wait
   * - stream buffer (2 banks)
     - 24
     - 6 word writes at 8 bytes a cycle, comparator reads of each word from
       the anchor's first byte to the stop, engine reads of the 2 or 3 words
       below the anchor, and a whole forward walk after a short lookup
     - about 20 typical, 22 window-filling, 27 with returns interleaved at
       every beat (see Stream port budget)
   * - return FIFO
     - 8.5 mem, 12 core
     - 8 beat writes on mem_clk, 8 beat reads on core_clk
     - 8 of 8.5, 8 of 12

The stream buffer is the tightest port. Stream writes take their bank in the
cycle after the transfer, ahead of engine reads, and each engine reads each
stream word and history line once. The comparator's reads come after the
writes and before the engine reads (see Port order), and a read that a write
holds back is tried again. At the full 16 bytes a cycle the writes
alone take 12 port cycles, and the engines' reads then wait (see Rate).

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

Anchor comparison
-----------------

``mxe_anchor_check`` compares a window with the stream while the window is
received, off the latency path, and the engine uses its result only where the
result settles the match. The comparator walks each window from the slot's
start position (the anchor's first byte for a fresh candidate, the replay
position for a parked match) to the first unequal byte, the first stream word
not yet written, or the window end. At a fixed cycle after the engine start,
the engine looks up how far it got:

* When the comparison has reached an unequal byte, the window end or the
  length limit, the engine takes that outcome and makes no forward step.
* Otherwise the engine walks forward on its own, from the anchor's first byte
  or the replay position, exactly as it did before the comparator was added.

The engine never waits for the comparator beyond the lookup cycle, and never
writes back a wait because of it. A comparison that stopped short costs the
engine a few cycles and no port cycle of the pending-match table. We do not
let the engine continue from a short position, because a jump of the walk to
any byte reloads both rotators, both operand queues and the stream shift,
which is a second start and costs about as much as the bytes it saves. With
the comparator keeping its reads (see Items), short lookups are expected only
under heavy port load and with interleaved returns.

The comparator reads each compared line again from staging and the stream
words that it needs from the stream buffer, in cycles that no write takes,
ahead of the engines (see Port order). It writes only its own flops. A beat
of its own window waits one cycle for its main read on the same bank, at most
three beats between two first lines and never a last line, so a window's beats
take at most 11 core cycles on average and the return FIFO drains at the rated
clocks (review cases A1, P6).

Lanes
~~~~~

The comparator keeps the state of at most four windows at once, in lanes. A
lane is taken at the first beat (line 0) of a window when one is free.
Otherwise the window is not compared, and its engine walks it as before. The
lane then reads the slot's context from the pending-match table, asked for in
the cycle of the first beat and again in each later cycle until the table
grants it, and keeps the fields below, worked out from the context's start fields
in the second cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Field
     - Bits
     - Meaning
   * - ``slot``
     - 6
     - slot of the window
   * - ``state``
     - 2
     - free, loading (context read not yet back) or ready
   * - ``next``
     - 9
     - compared-up-to position as a window byte, 0 to 256
   * - ``unequal``
     - 1
     - the byte at ``next`` was compared and differs
   * - ``base``
     - 14
     - stream offset of window byte 0, modulo 16 KB

``next`` starts at ``A - W`` for a fresh context and at the replay position
``A + f - W`` for a parked one. ``base`` is the context's stream field less its
position field, which is ``O - A + W`` for both. The first RTL kept these
fields for all 64 slots and read them at four places a cycle, which cost about
12,600 of its 23,082 comparator cells (the same module synthesized with 4
entries has 10,473 cells). A lane is held from line 0 until the lookup, about
16 cycles for a window whose beats arrive in order. At one window each 11.25
cycles two lanes are busy, and four also cover returns interleaved across
slots and landed slots that wait for an engine.

A lane is freed at the lookup of its slot, four cycles after the engine start,
and its lines and every item of that lane in a step are dropped in the same
cycle. An item therefore never outlives its lane, and no window tag is
needed (review cases F1 and F8). A lane is taken only from the cycle after it
was freed. The core reset frees every lane, drops every item and gives up
the kept word. A mem reset frees no lane (see Resets below). A lane whose slot
never starts cannot occur, because every window either lands, and is then
dispatched, or is lost at a mem reset and dispatched as a failed landing.

Items
~~~~~

Each lane keeps a mask of the lines that have been written and not yet
prepared, so no line is ever dropped. A beat sets its line's bit while its
lane is loading, or while the lane's position is not unequal and lies before
the end of the line. The prepare step takes the lowest line of the lowest lane
that has one, and a beat goes straight to it in the cycle of its write when no
lane has a line waiting. A lane's mask is cleared when the lane is freed, when
an item finds an unequal byte or a word not yet written, and, at the context
load, below the lane's position. Each line then goes through four steps:

#. Prepare. The item's first byte is ``max(next, 32 line)`` within the line,
   its shift is ``s = base mod 16``, and the stream words that can hold the
   line's bytes are ``w0 = (base + 32 line) >> 4``, ``w0 + 1`` and ``w0 + 2``
   (only two when ``s = 0``). Each needed word is checked against ``Cw``, and
   the first byte of the first word at or beyond ``Cw`` ends the item (its void
   position). An item whose lane is unequal or has its position in a later
   line, or whose first needed word is not written, is dropped. Only lanes
   whose context is loaded take part.
#. Issue. The item stays in the issue register until its reads go ahead,
   trying again in every cycle, with no age limit. Its main read takes the
   staging line and the stream words ``w1`` and ``w2`` (or ``w0`` and ``w1``
   when ``s = 0``). In the stream buffer ``w0`` and ``w2`` lie in bank
   ``w0 mod 2`` and ``w1`` in the other, so one cycle serves the main read,
   which goes ahead in the first cycle in which no write takes its staging
   bank or either stream bank it needs. In every cycle in which no beat
   write takes its staging bank, it claims that bank and asks for its stream
   banks, and the stream buffer keeps those that its write leaves (see Port
   order). When ``s != 0`` and the item needs ``w0``, that word comes from
   the kept word, or else from a read of its own in an earlier cycle, which
   loads the kept word.
#. Compare (the cycle after the main read). The line and the words are taken
   straight from the macro outputs, the 48-byte frame ``{w2, w1, w0}`` is
   shifted down by ``s`` bytes into the line's order, and the 32 byte pairs
   from the first byte to the void position are compared. The unequal bytes
   are registered. The kept word takes ``w2``.
#. Update. The first unequal byte, or else the void position, ends the item,
   and the lane's ``next`` moves to ``32 line`` plus that end, with
   ``unequal`` set for an unequal byte. The lane is written only if its
   ``next`` still equals the item's first byte, so an item whose line before
   stopped short changes nothing. An update that meets its lane's lookup is
   not written to the lane, which is freed in that cycle. Its ``next`` and
   ``unequal`` go to the late register instead (see Engine start).

The kept word is one 16-byte register with its 10-bit word number. An item
uses it for ``w0`` when it holds that word, or when the item in the compare
step is loading it with that word, because the kept word is written before
the item's own compare. It is given up once it falls below ``Cw - 8192``.

Only the first item of a lane can need a read of ``w0`` of its own, because
every later item finds its ``w0`` in the kept word. That read is made early.
As the context arrives from the table, the first byte's stream offset is the
stream field plus the 16 or 32 bytes of a fresh start, and the item needs
its own ``w0`` exactly when that byte lies in the word of its line's start
and the start is not aligned. That word is read in the next cycle, while the
lane's fields are written, if the issue register is empty, and the lane is
ready a cycle later with ``w0`` kept. The read does not wait for ``Cw``, so
the kept word takes it only if the word was written by then. No item is
prepared in the cycle of the read, so no item's forecast of the kept word
leaves it out. If another lane's item has taken the kept word since, the
first item reads ``w0`` itself as before.

The lane is loaded about three cycles after its first beat, and the beats of
a window often come in consecutive core cycles, so the first item's line has
usually been written by then. With a read of its own, the first item left
the lane two lines behind its beats, and every main read then met the beat
write two lines on, which takes the same staging bank. The last line was
compared after the lookup at up to half the start delays of the latency
run (review case C3, run 23).

A window split at 4 KB returns as two bursts in address order, so its lines
become items like any others. The words that the comparator reads lie between
the slot's floor and ``Cw + 4368``, as before, so the 10-bit word compares
with ``Cw`` are exact, and the floor keeps every word that an item may read
until the lookup, which comes before the slot ends.

The compare step takes its data from the macro outputs instead of registers.
This saves 640 flops, and the path from the macros through a bank select, the
byte shift and the byte compare into 32 flops is shorter than the engines'
staging read. The encode and the lane write get a cycle of their own.

Port order
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Order
   * - stream banks
     - stream write, comparator, engine reads
   * - staging banks
     - beat write of another window, comparator, beat write of the
       comparator's own window, engine reads
   * - pending-match table
     - engine write-back, dispatcher read, intake write, comparator read

The comparator never delays a stream write, a beat of another window or a
dispatch, and a read that meets such a write on one of its banks is tried
again in the next cycle. A beat of the comparator's own window on the bank of
its main read waits one cycle instead: the stage writer does not pop the return
FIFO, whose macros keep the beat on their outputs, and writes it in the next
cycle. A lane left two lines behind its beats, as after its context load,
otherwise met the beat write on its own bank at every beat and stayed behind
to the last line. At most three beats wait between two first lines, and a last
line never waits itself. A held beat still delays the beats behind it in the
return FIFO, the last one included, by up to three cycles a window, and a
window's beats take at most 11 core cycles on average, less than eight mem_clk
cycles. The hold for beats of every window lowered the uniform rate to 12.30
cycles a candidate and was not kept. Its reads go ahead
of the engines' because, taken last, the main read found its staging bank and
both stream banks free in the same cycle too seldom: in the workload run of
the first lane RTL, 274 of 384 windows found no free lane, because the
windows whose lookups came back short kept the engines busy and the landed
slots waited with their lanes held. The dispatcher's arbiters treat a claim
like a write, so an engine read on a claimed bank waits a cycle, which
changes only timing.

Each memory's claim is formed from the comparator's registers and that
memory's own write only:

* The staging claim is made for a main read whenever no beat that may not
  wait takes its bank: a beat of another window, or one of the same window
  after three waits or in its last line. The claim is formed from the
  comparator's and the stage writer's registers. The hold follows the main
  read's go, so the stream buffer's write registers now reach the staging and
  return FIFO macro pins and the pending-table port through it (review case
  P6). The dispatcher's arbiter takes the beat request as the write, held or
  not, since a held beat's bank is claimed anyway.
* The comparator asks for the stream banks of its next read from registers:
  the one bank of a kept-word read, or the one or two banks of a main read
  while the beat write leaves its staging bank free or waits. The stream buffer drops
  the request for the other bank when the stream write takes one of two
  requested banks, next to its write register. A write always wins its own
  bank, so that bank needs no mask.

A claim is therefore also made for a read that the other memory's write holds
back, and it then costs an engine read on that bank a cycle. Claiming every
bank from the issue register alone, without any write, lowered the rate to
12.50 cycles a candidate and was not kept. Earlier lane RTLs formed the
claims inside the comparator from both writes, which put a write on a path
through the comparator and back to the address pins. The quick placements put
the stream write there at -68.6 ps into the staging pins (b0ad2de) and at
-49.2 ps into the stream pins (d9844d7, run 21). The claims seen at the macro
pins and the arbiters are the same as in d9844d7.

The comparator's addresses come from registers and are merged with the write
address before the engine's address, so the last select at each bank's
address pins stays the 2:1 select of the engine request (review case F6). A
claimed bank gets no engine grant, so that select then passes the comparator's
address. The comparator's slot is the last choice of the table's address
select.

Engine start
~~~~~~~~~~~~

At the engine start the comparator tells the engine whether a lane holds the
slot, which is true only for a window that was compared while it was
received, since a lane is freed at the slot's first lookup. Without a lane
the engine runs exactly as before the change. With a lane, a fresh start
fetches only the stream words below ``A`` and its history fetch keeps its
look-ahead of two lines, and after the backward pass, or at once for a
replay, the engine enters CHECK. The
comparator looks up the slot's lane four cycles after the start, and the
engine registers ``next`` and ``unequal`` with a hit flag, which is clear
when no lane holds the slot any more or the lane is still loading. With
``P = W + next``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Lookup
     - Engine
   * - hit and ``b + P - A >= 65535``
     - match of length 65535
   * - hit, unequal byte at ``P < A + L``
     - drop, DROP_ANCHOR
   * - hit, unequal byte at ``P >= A + L``
     - match with ``f = P - A``
   * - hit and ``next = 256``
     - park with ``f = P - A``, or at ``2^48`` a match
   * - otherwise
     - back to RUN: a fresh match walks on from ``A``, a replay from its
       replay position, with the stream fetch opened to the window end

The first row applies before the others. Returning to RUN keeps both queues,
and the first step waits one cycle so that the walk's advance copies are
loaded first. A fresh match then waits about three cycles for the stream
words from ``A`` on, and a replay has spent four cycles in CHECK before its
queues start to fill. Neither uses a port cycle for the detour, and the walk
compares, waits, parks and ends exactly as before the change. A failed
landing goes to the error result without the lookup, so nothing compared in a
failed window counts, and a parked match is emitted with the ``b + f`` of its
context (review case A3).

The engine takes one more input. When the update of the window's lane comes
in the lookup cycle, the comparator keeps it in its late register. In the
next cycle a replay, whose first cycle in CHECK with the lookup seen it is,
uses it in place of the lookup, in every row of the table above. In the same
cycle the engine's lookup registers take it, and a fresh match reads it from
there:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Register
     - Bits
     - Content
   * - ``late_valid``
     - 1
     - the lookup hit and its lane had an update at its own position
   * - ``late_next``
     - 9
     - that update's ``next``
   * - ``late_unequal``
     - 1
     - that update's ``unequal``
   * - ``look_window`` (engine)
     - 17
     - ``W - A``, loaded with the lookup
   * - ``look_total`` (engine)
     - 17
     - ``b + W - A``, loaded with the lookup

The engine forms ``P - A`` as ``look_window`` plus ``late_next`` and
``b + P - A`` as ``look_total`` plus ``late_next``. A fresh match cannot
use the late register in that cycle, because its ``b`` may still come from
the walk's run, so ``look_forward``, ``look_unequal`` and ``look_end`` are
loaded from the late update instead. A fresh match that is already in CHECK
in the late cycle waits one cycle for them, which no lone candidate does,
because a late update means that the comparator read in the engine's first
cycles. An update that is live at the lookup can only move the position on.
An unequal lane or a lane at the window end accepts no further update, so a
late update never overrides an unequal byte or the window end, and a length
limit reached at the lookup is still reached after it.

The late path leaves the three paths that limited timing as they were. The
lookup is still a select of lane registers by the registered ``look_match``,
and ``late_valid`` only adds a load on ``lookup_hit``. ``late_next`` is a
second register on ``update_next``, next to ``lane_next``, so the lane write
and the lane-line masks gain nothing. The staging and stream addresses are
not touched. The new logic sits in the engine's CHECK cycle, where the 17-bit
sum from ``late_next`` runs beside the existing sum of ``b`` and
``look_forward``. Both then pass one 2:1 select, added ahead of the length
limit compare, the anchor compare and the outcome registers. The sums for the
late update start from registers, one in the comparator and one in the
engine, so the path is one 17-bit add and one compare long, shorter than the
existing sum from ``run_now``.

Timing of the synthesized netlists at SS without wires (OpenSTA in OpenROAD,
the func constraints, ideal clocks, two engines), before (262c86e) and after
(03b771c) the change:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before (ps)
     - After (ps)
   * - ``result_length``
     - +149.5
     - +148.8
   * - ``forward_base``
     - +144.2
     - +140.0
   * - ``result_over``
     - +168.0
     - +170.0
   * - engine ``state``
     - +166.8
     - +166.7
   * - ``look_forward`` (the lookup)
     - +152.6
     - +182.1
   * - ``lane_lines``
     - +185.9
     - +238.1
   * - ``lane_next`` and ``lane_next_word``
     - +236.4
     - +262.9
   * - ``look_window`` and ``look_total`` (new)
     - none
     - +200.3
   * - ``late_valid`` and ``late_next`` (new)
     - none
     - +406.5
   * - staging address pins, bank 0 and bank 1
     - +264.9, +258.8
     - +296.8, +225.4
   * - stream address pins, bank 0 and bank 1
     - +195.3, +242.9
     - +238.4, +236.0
   * - worst of the block
     - +116.0 (``update_differ``)
     - +111.4 (``replay_position``)

The outcome registers of CHECK lose at most 4.2 ps. The other rows move by
the usual spread of one ABC mapping to the next, since no logic was added to
them. The worst path after the change runs from ``context_window`` through
the top-of-space clamp of the next window into the write-back's
``replay_position``, which was at +150.2 ps before and which the change does
not touch. These netlists have no wires, and the new path from ``late_next`` runs
from the comparator to every engine, so its figure after placement is not
known yet.

The result kind changes in two places, as in the first RTL. A length or
address stop inside the anchor now gives a match, and only an unequal byte
inside the anchor, or a STREAM_END stop there, gives DROP_ANCHOR. An error
result of a parked match is ERR_TRUNC whatever its ``f``.

Hold-off
~~~~~~~~

The floor table does not change. Each slot keeps a 256-byte block, set to
``max(0, O - 64)`` at acceptance and to the forward position at each park or
wait by the write-back (a wait before the backward pass keeps
``max(0, O - 64)``). A park taken from the lookup has its forward position at
the window end, as an engine's own park has. A wait now comes only from the
engine's own walk at a word not yet written, so its floor lies within 80
bytes of ``C``, and the wait at an already-written byte of the first RTL
(review case F7) no longer occurs. The comparator's progress never moves a
floor, so the floor never passes a byte that the comparator may still read
(review case A2). A long anchor advances its floor by 256 bytes per window
read, about 300 core cycles at 250 ns of memory latency, while the stream
moves about 2,400 bytes at 8 bytes a cycle, so once its floor is the oldest
the port stalls.

Resets
~~~~~~

* A core reset clears the comparator with the rest of the core.
* A mem reset leaves the comparator alone. The stage writer's lost-slot pulse
  comes two cycles after the last pop from the return FIFO, so every popped
  beat has been written and marked in its lane by then. A landed slot keeps
  its lane and meets the latency bound. A lost slot keeps its lane, items and
  any context read until the lookup of its failed landing, which frees them
  and whose outcome ignores the comparison. Release 1.1 freed every lane at
  the pulse, and a slot that had landed just before it walked its window
  itself, up to 27 cycles after its last beat (ECO 1).
* A reg reset only changes STREAM_END, which the comparator does not use.

Size and timing
~~~~~~~~~~~~~~~

We estimated about 5,300 cells for the comparator before its RTL (4,800
logic cells and 530 flops). The module alone, synthesized with the block's
script, has 6,849 cells, most of the difference in the bank selects and the
byte shift. A plain shift operator gave 3,080 cells for the shift alone, and
the coarse and fine AND-OR selects from one-hot registers, as in the engines'
rotators, saved about 1,200. The block's synthesis (``make synth``, the same
script on both):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Cell area (um2)
   * - before the change (89795ca)
     - 69,097
     - 10,217
     - 8,724.1
   * - first RTL of the comparator (8024e80)
     - 91,968
     - 12,864
     - 11,420.0
   * - comparator in lanes (d9844d7)
     - 76,540
     - 10,800
     - 9,623.4
   * - lanes with the early read and the loop changes (f5a7adf)
     - 76,587
     - 10,833
     - 9,624.1
   * - per-lane byte compare selects (c78470c)
     - 76,899
     - 10,848
     - 9,642.2
   * - lane-line path restructured (4e59aac)
     - 78,213
     - 10,898
     - 9,768.2
   * - late update for a replay (03b771c)
     - 79,255
     - 10,979
     - 9,889.4

The late update adds 1,042 cells, 81 flops and 121.2 um2 to the synthesis
of 262c86e, which gives the same figures as 4e59aac. The SLVT share of the
synthesis moved from 11.8% to 15.2%.

The lanes add 7,443 cells and 899.3 um2 before scan replacement (d9844d7),
and 7,490 cells and 900.0 um2 with the early read and the loop changes of
run 23 (f5a7adf). The floorplan stage puts the utilization of the frozen
core at 57.3% after scan replacement. The comparator adds no clock gate,
and its flops go on the core_clk chains.

Timing of the synthesized netlists at SS without wires (OpenSTA in OpenROAD,
the func constraints, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Path
     - Before (89795ca, ps)
     - d9844d7 (ps)
     - f5a7adf (ps)
   * - worst of the block
     - +56.2
     - +7.2
     - +68.8
   * - into the engine's advance copies
     - +56.2
     - +7.2
     - +118.2
   * - into the advance copies from flops only
     - +144.4
     - +78.5
     - +118.2
   * - engine request to staging address pins
     - +210.7
     - +245.7
     - +216.1
   * - engine request to stream address pins
     - +238.3
     - +183.8
     - +214.5

The worst advance-copy path of 89795ca and d9844d7 is a false path. The
engine's step limits take the stream shift from its register, so that the
table read stays out of the advance copies, but outside IDLE those terms
equal the ones of ``stream_count_next``, which takes the shift from the table
at a start. Synthesis shares the two and puts the table read, which comes
240 ps after the clock, back into every advance copy. A start never comes
outside IDLE, so no cycle uses that path, yet it set the figure of both
netlists. The step limits now read a copy of the shift of their own
(``walk_shift``), which synthesis cannot merge. The other figures move by
some tens of ps from one netlist to the next, because ABC maps the whole
block at once to one delay target, so only a change in the structure of a
path can be read from them.

A quick placement (``make place MXE_QUICK_PLACE=1``, global placement
without timing weights, then repair) gave:

.. list-table::
   :header-rows: 1

   * - Figure at placement, SS
     - 89795ca
     - d9844d7
     - 227a00d
     - f5a7adf
   * - setup WNS (ps)
     - -35.9
     - -75.1
     - -34.4
     - -100.6
   * - setup TNS (ns)
     - -2.4
     - -26.5
     - -4.5
     - -54.6
   * - engine loop slack (ps)
     - +19.4
     - -49.2
     - -13.7
     - -66.0
   * - staging read slack (ps)
     - +268.7
     - +224.5
     - +230.3
     - +225.8
   * - placed cells
     - 71,956
     - 79,083
     - 79,918
     - 79,493

The engine loop figure is the worst path into the address pins of the
staging and stream banks. In d9844d7 (and in b0ad2de, -68.6 ps) it ran from
the stream write register through the comparator's claims to a bank's
address pins, because the claims were formed in the comparator from both
writes. The stream claims are now masked with the stream write in the
stream buffer (see Port order), and the comparator and the dispatcher read
a copy of the word count of their own, so that the count that drives the
stream write address keeps few loads. No comparator path is left in the
engine loop figure of 227a00d or f5a7adf, which is an engine's request
through the arbiter, mostly wire buffers on the way to the stream banks.

Between 227a00d and f5a7adf only the comparator's early read changed, yet
the quick placement moved by more than 50 ps, so one quick placement is no
measure of a path that runs across the block. The worst path of f5a7adf is
the comparator's compare from the stream macro outputs into
``update_differ``: the placement without timing weights puts the comparator
far from the stream banks, and the macro output drives 44 fF unbuffered
(198 ps to the first gate). The worst path of 89795ca is the false path
above.

A placement with timing weights (``make place``, one thread) of f5a7adf
gave setup WNS -38.7 ps, TNS -1.18 ns, an engine loop of -2.4 ps, a staging
read of +240.7 ps and 79,951 placed cells. Its worst path is again the
comparator's compare, now from ``pair_select``, the one register that picks
the pair bank's word for all 128 bits of the frame, through its buffers into
``update_differ``, and its engine loop figure runs from the beat's line
register through the check of the line's staging bank into the stream claim
and the arbiter. With one copy of that select for each byte (fd4de3d) the
same placement gave setup WNS -23.1 ps, TNS -0.46 ns, an engine loop of
+28.0 ps on an engine's stream request, a staging read of +230.9 ps and
80,517 placed cells. Its worst path is the beat's slot register through the
lane match of the allocation into a lane's line mask (see Lane-line path).
No such placement of
89795ca was run here, and its quick placement read +19.4 ps on the engine
loop.

Lane-line path
~~~~~~~~~~~~~~

Run 24 (a full flow run of af364b4) stopped before detailed routing because
all 32 ``lane_lines`` flops led the setup endpoints at SS. The worst path
ran from the stage writer's ``beat_slot`` through 31 cells: the slot compare
with the four lanes, the lane hit, the allocation and the free lane, the
prepare step's choice of lane, its position and base, the word checks
against ``Cw``, the take and the mask update. It had 864 ps of data path and
-44.6 ps of slack after the clock tree (-45.6 ps at global routing). The
paths from the masks back to the masks were at -16.5 ps and ``early_valid``
at -26.2 ps.

We changed the structure and kept the function. The lanes, the items and the
requests of the comparator are the same in every cycle as before. Only the
fields of an empty issue register can differ, and they reach a macro's
address pins only in cycles in which the comparator does not enable it:

* The lanes that hold the beat's slot are registered a cycle ahead
  (``beat_match``), from the slot that the stage writer will hold in the next
  cycle (``next_slot``) and the lanes as this cycle's allocation and release
  leave them. The lookup's lane match (``look_match``) is registered in the
  same way from ``look_slot[3]``, so the release also comes from a register.
* Every lane works out its own candidate line (the lowest line of its mask,
  or the beat's line), whether that item can go on, and whether the lane is
  stuck. The prepare step's lane then only selects among the four results,
  so the lane choice and the word checks run side by side.
* The word checks start from a register of each lane, ``lane_lead``, which
  holds ``Cw / 16`` less the word of window byte 0. It is loaded with the
  context and counts up with each stream write, because ``Cw`` moves up one
  word in the cycle after a stream write. The checks are made for all eight
  lines at once, and the candidate line picks one.
* The stream word of the lane's position within its line, with the shift, is
  kept in ``lane_next_word``, which is written together with ``next``.
* The update checks the position against each lane's own ``next``.

The selects by lane rely on two rules that the lanes already kept: no two
busy lanes hold one slot, because a beat allocates only when no lane holds
its slot, and only a busy lane is ready, because a release cancels the
lane's context read.

The stage writer has a ``next_slot`` output for this. Nothing changes at
the block's ports.

Note that ``lane_lead`` depends on the stream buffer's count rule. If the
stream buffer's ``written_word`` ever moves other than by one word in the
cycle after ``write_valid``, the comparator's word checks go wrong without
any other sign.

Timing of the synthesized netlists at SS without wires (as above, the same
script for both):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - c78470c slack (ps)
     - c78470c cells
     - 4e59aac slack (ps)
     - 4e59aac cells
   * - ``lane_lines``
     - +55.3
     - 24
     - +185.9
     - 15
   * - ``early_valid``
     - +85.7
     - 23
     - +260.3
     - 17
   * - ``issue_*``
     - +101.4
     - 20
     - +135.8
     - 19
   * - ``lane_lead`` (new)
     - none
     - none
     - +236.0
     - 15
   * - comparator's worst (``update_differ``, from the stream macro)
     - +102.0
     - 13
     - +116.0
     - 13

The cells are the logic cells between the two flops, buffers included. The
change adds 1,314 cells and 126.0 um2 to the block's synthesis (+1.7% and
+1.3%), most of it in the per-lane word checks and selects and in the 50 new
flops.

Stream port budget
~~~~~~~~~~~~~~~~~~

Port cycles of the stream banks per 12-cycle candidate period at 8 bytes a
cycle, for a window-filling match at the worst alignment (``A - W = 64`` and
``O`` of 15 mod 16, so that every line spans three stream words):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Writes
     - Reads
     - Total of 24
   * - before the change
     - 6
     - 15
     - 21
   * - comparator with the kept word
     - 6
     - 16 (13 comparator, 3 engine)
     - 22
   * - comparator, returns interleaved at every beat
     - 6
     - 21 (18 comparator, 3 engine)
     - 27
   * - comparator stopped short, engine walks the window
     - 6
     - up to 29 (13 comparator, 16 engine)
     - up to 35

The comparator reads line 2 with a word of its own and the three words of
the first item, and lines 3 to 7 with two new words each. The engine reads the
three words below ``A``, one of which the comparator reads too. In the
interleaved row the kept word is lost at every beat, so every line needs three
words, and the comparator falls behind. Its lookups are then short, and the
engine's walk adds the words of the last row, which costs rate but changes no
result. A replayed window that the match fills reads up to 17 comparator words
(line 0 needs three), 23 of 24 with the writes. A match that ends inside its
window still has the two lines after the unequal line read, because the
unequal bit reaches the lane four cycles after its item is prepared, and by
then the items of the next two lines have issued. That is up to four stream
words past the unequal line, and the uniform mix then needs about 20 of 24
(review case G3). Dropping those items at the issue would take the update's
result into the claims, which are on the path to the address pins, so we
keep the reads.

In the window-filling mix few windows hold a lane at their start, because
landed slots wait for an engine with their lanes held. More lanes would raise
that share at about 350 cells a lane.

The staging banks take 8 beat writes, up to 6 comparator line reads for a
fresh window (8 for a replay) and about 4 engine line reads for the backward
pass and its look-ahead, 18 of 24. The pending-match table takes 3 accesses a
window (intake write, dispatch read, comparator read) and 2 more for each
park or wait, of 12.

Latency
-------

The bound and its conditions are in the Tawny-MXE interface, section Latency.
A plain registered chain from the last beat's staging write to
``match_valid`` takes 9 cycles, and the design uses two bypasses:

* The landed-slot queue is bypassed when it is empty and an engine is free, so
  the dispatcher reads the pending-match table in the cycle after landing.
* The anchor comparator has compared the window up to the end of the match
  before the backward pass is done, so the result follows the backward compare
  without a forward step.

The table is for a fresh candidate of any anchor length whose match ends in its
window.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle after the staging write
   * - earlier lines compared, one item a cycle after each beat write
     - before 0
   * - last beat written into staging, slot marked landed, its item prepared
     - 0
   * - landing seen, queue bypassed, idle engine picked, pending-match table
       read at the beat's slot
     - 0
   * - context in the engine's registers, comparator's main read of the last
       line and its two new words
     - 1
   * - engine requests lines 1 and 2 and the first two stream words below the
       anchor, comparator compares from the macro outputs
     - 2
   * - engine captures its operands and requests the third word, comparator
       writes the lane's position
     - 3
   * - backward compare of ``[A-32, A-16)``
     - 4
   * - backward compare of ``[A-16, A)``, lookup of the lane, the engine
       registers the position
     - 5
   * - CHECK, result loaded from ``b`` and the position
     - 6
   * - output register loaded
     - 7
   * - ``match_valid`` high
     - 7

The comparator's main read of the last line goes ahead in cycle 1, because
no write takes a bank then, and its update in cycle 3 leaves one cycle before
the lookup. A read in cycle 2 would delay the engine's first reads by a cycle.
No earlier line is waiting by then. The beats arrive at most one per
mem_clk, 1.41 core cycles apart on average, and two beat periods are 2.81
core cycles, so three beats in a row are written in consecutive core cycles
at about one phase in five. The comparator keeps up with them only while it
is at most one line behind, and the early read of the first item's ``w0``
(see Items) keeps it there in every case of the latency run. Without it, at 64 start delays one core cycle apart,
anchors of 96 and 191 bytes missed the bound at 8 and 31 of the delays
(14.38 and 29.40 core cycles, bench of 5249068 on c00e83b, and the same on
f12703a). The testbench's latency run now gives at most 12.41 core cycles
from the last R beat to ``match_valid`` for anchors of 1 to 191 bytes at
every delay, against 13.41 (f5a7adf). The first item
of a window is line 2 or 3 in every window except at window base 0 with
``A`` below 64, where it is line 0 or 1 (see below), and at the top clamp, where the
anchor can start up to 255 bytes into the window. There the first item's own
read of ``w0`` and a staging bank shared with the last beat held line 7 past
the lookup: at ``A = 2^48 - 96`` (line 5, ``O`` of 1 mod 16) 6 of 64 start
delays gave 19.1 to 21.6 core cycles (review case G1). The early read of
``w0`` removes that cycle, and the same run now gives at most 12.40 at
``2^48 - 96`` and at ``2^48 - 64`` (f5a7adf). The Tawny-MXE interface
still leaves ``A >= 2^48 - 32`` with ``O`` mod 16 above ``A - (2^48 - 32)``
out of the bound (review case F3), since the first item there is line 7 and
no latency run measures it.

A replay is compared from line 0. Its lane is ready three cycles after its
first beat, when lines 0 to 2 are written, and with beats in consecutive
cycles the comparator then stays two lines behind them. There each main read
meets the beat write two lines on, which takes the same staging bank, so the
last line's main read comes in cycle 3 and its update in cycle 5, the
cycle of the lookup. The engine takes that update from the late register in
cycle 6 (see Engine start), so the result is loaded in cycle 6 as for a fresh
match. Before the late register the update was dropped with the lane, and a
replay whose match ends in line 7 was walked by its engine, over the bound
at every delay and up to 30.38 core cycles (review case F4, 3fae963). With it, the latency run
gives at most 12.38 core cycles for replays ending in line 6 and in line 7
(03b771c). A window whose
lookup is short leaves the engine its own walk, which lies outside the
conditions of the bound. The lane's context read comes at the window's first
beat and does not meet the dispatcher's read of the same window.

A fresh window at base 0 with ``A`` below 64 is compared like a replay, from
line 0 or 1. Left two lines behind the beats, its main reads of lines 6 and 7
came in cycles 2 and 3, each with a staging bank and both stream banks, so the
engine's first backward compare came in cycle 6 instead of 4, and for ``A`` of
17 to 63 with the match ending in lines 4 to 7 the result was loaded one cycle
past the bound (up to 14.39 core cycles, 9edc167). A beat of the lane's own
window now waits one cycle for a main read on its bank (see Port order), so
the lane catches up with the beats after one or two such waits and reads the
last line in the cycle after it lands. The engine's first reads then find the
banks free. The latency run gives at most 12.56 core cycles at window base 0
(``A`` of 0 to 80, the match ending in every line, 7de1fc5), and the engine
also takes a late update through its lookup registers (see Engine start).

The return FIFO crossing before the staging write is a Gray pointer through a
two-flop synchroniser, the pop, and the registered read of the macros.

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
  and none adds to the insertion delay. The tester holds the three reset pins
  high through shift, and the shift constraints hold them at 1.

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
* A mem reset is the AXI ARESETn, shared with the fabric. The synchronised
  request closes the core's side of the return FIFO in cycle ``s``, so no beat
  is popped from then on, and a beat popped in cycle ``s - 1`` is written into
  staging in cycle ``s``. The core pointers read zero in cycle ``s + 1``, and
  the lost-slot pulse follows in cycle ``s + 2``. At the pulse the stage writer
  takes as lost every slot whose request was pushed and whose window has not
  landed, a push in that cycle included, and reports them one a cycle as
  failed landings between normal ones. Each failed landing takes an engine,
  which counts the drop or emits the parked match, and frees the slot. A
  landed slot is no longer expected, so it carries on. A request still held in
  the core is pushed only after the ports reopen.
* The synchronised mem reset reaches the AXI master two or three edges after
  the pin falls and releases it two edges after the pin rises, so the AR offer
  at the port is the offer register gated by the ``mem_rst_n`` pin and by the
  synchroniser's second stage. ``axi_arvalid`` is then low at every edge at
  which ARESETn is low, and no AR can be taken at an edge at which the
  master's logic is still in reset, whatever the phase of a reset of two
  mem_clk cycles or more. The transfer is counted from the register, so the
  pin reaches no flop. The pin-to-port path is bounded by the reset's
  ``set_max_delay`` of 880 ps less the port's output delay, 255 ps.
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

The achieved offsets of the hand-off are in the Tawny-MXE skew schedule.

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
  above it, and the anchor comparator sits there too, next to the stage writer,
  where the staging read bus and the stream read data already run. The east
  strip (from x 171 to the east edge) holds the output FIFO next to the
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
   * - ECO round 4
     - extracted wires
     - not run
     - 10 ps margin keeping 5 ps of setup, on every path, data inputs
       included
     - not run
   * - ECO round 5
     - extracted wires, placement estimate printed for a moved clock root
     - not run
     - not run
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
* Hold after the clock moves. Round 3 moves clock cells after round 2's hold
  repair and keeps the data inputs out of its own, which left 26 hold
  endpoints at FF under 0 in run 35 (worst -11.4 ps), so round 4 repairs hold
  on every path and moves no clock cell.
* Far macro roots. Round 5 moves the root of a macro unit that is more than
  12 ps from plan and more than 20 um from its pin to the rows outside the
  pin's macro edge. In run 35 the return register file ram0's write clock
  root sat 37.9 um from its pin, and the move took that unit from +15.0 to
  -3.1 ps from plan at SS (+8.1 to -9.6 ps at FF).

Closing figures
---------------

The figures of the hand-off, each with the run that gave it, are in the
README's table of targets and results. Figures that include a macro path or a
macro clock pin rest on the typical-only SRAM views and are estimates.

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
     - 3 slots, 2 beats a window, FIFOs 2 deep, 3 bursts outstanding,
       2 comparator lanes
     - 1,123,654
     - unexpected messages, ARID ownership, landed data, per-ID order,
       progress after resets, a landed slot keeping its lane until its
       lookup, lost slots ending as read errors, no lane on a freed slot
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

For ECO 1 the message model splits the stage writer's pop from its staging
write and gives the mem reset four steps (pin, the core's stop, the lost-slot
pulse, release), so that the reset meets a slot's last beat before its pop,
between pop and write, after the write and during the landing's dispatch.
Lanes are taken at a window's first beat and freed at the lookup after the
engine start, failed or not. Lane items, the context read and the kept word
are left out. The variant ``lanes_cleared_at_loss`` frees every lane at the
pulse, as release 1.1 did, and ``make model`` passes only when it fails on "a
landed slot keeps its lane until its lookup". Its trace is a lone window that
lands, then the reset and the pulse. The pipeline model has no lanes and is
unchanged, and the Python reference model has no mem reset.

The anchor comparator changes the slot protocol, so the pipeline model gains it
before its RTL is written: lanes taken at a window's first beat and freed at
the lookup in the fourth cycle after a start, items from beat writes, refused
reads that are tried again, and a staging write that never waits. Its one-rule variant, in which the staging write waits for the stream
bytes of its line, must deadlock as in the review's case A1. The reference
model gains the changed rules (limit stops inside the anchor emit a match, and
a failed window emits a parked match inside its anchor). Neither model has been
changed or run for this yet.

The self-checking testbench is written from the Tawny-MXE interface by another
author than the RTL's. Its runs take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - test=workload
     - the uniform mix under four of the rate workloads of section Rate, each
       eight times from its own seed, every match checked against the model:
       offset order at 8 bytes a core cycle (``FIGURE candidate_cycles``),
       leads spread from 0 to 2048 bytes (``candidate_spread_cycles``), the
       stream idle (``candidate_idle_cycles``) and offered every cycle
       (``candidate_full_cycles``). It gives the activity for power
   * - test=fill
     - the window-filling mix under the other three rate workloads, eight
       times each (``fill_candidate_cycles``, ``fill_idle_cycles``,
       ``fill_full_cycles``)
   * - test=replay
     - matches parking two and more times with the stream at 8 bytes a cycle,
       stream stall cycles printed and bounded, anchors running over several
       windows with memory at 250 ns, a lone 300-byte anchor that no other
       slot's beat interrupts
   * - test=stream
     - candidates before and just after their anchors' bytes, long matches
       waiting on the stream with every engine busy, STREAM_END cases, an
       anchor that runs past ``Cw`` while a later slot holds the stream off
   * - test=errors
     - SLVERR beats in fresh and parked windows, ERR_ADDR, an error on the
       second window of a 300-byte anchor
   * - test=stalls
     - ``axi_arready`` and ``match_ready`` stalls, out-of-order interleaved
       returns, also of slots with long anchors, returns interleaved at every
       beat between two slots whose bases differ mod 16, 4 KB splits, and
       groups of five windows returned in a set beat order so that two lanes
       are freed in consecutive cycles while a fifth window takes one, and
       held lanes: candidates in lanes 1 and 2 behind windows whose beats the
       memory holds back, also replays ending in line 7 of their second
       window in lane 2, and slow beats: gaps of 1 to 8 mem_clk cycles after
       each beat of a window whose slot last held other bytes in lines 4 to 7
   * - test=age
     - stream start with offsets below 64, intake boundaries at the age limit,
       one byte inside and one outside, with the stream at full rate, offsets
       below 64 at ``C = 8144`` and ``C = 16384`` that must be dropped, and
       aged candidates behind a full request queue, each holding the stream
       port for at most four cycles
   * - test=reset_core
     - core reset alone in mid-traffic, a short core reset between two reg_clk
       edges, a reset with a full output FIFO and ``match_ready`` low, an
       access in the first cycle after the reset
   * - test=reset_mem
     - mem reset alone with reads outstanding, memory dropping its reads, a
       reset while the second window of a long anchor is received, a reset in
       the middle of a window whose slot 0 is then taken by a new candidate,
       an access in the first cycle after the reset, the mem reset latency
       phase (the pin at 14 mem_clk points from a lone window's first beat
       and 0.40 ns after its last, anchors of 1 to 191 bytes), the mem reset
       cases (a replay's read outstanding, lanes held by lost slots, a full
       request queue, three parked matches with ``match_ready`` low), and 20
       resets of exactly two mem_clk periods at five phases with a memory
       that may leave ``axi_arready`` high in reset, in which ``axi_arvalid``
       must be low at every edge with the pin low and the first edge after
       it rises. In every mem reset the core's ports must be closed from
       8.6 ns after the pin falls
   * - test=reset_reg
     - reg reset alone during accesses, CTRL copy, an access in the first cycle
       after the reset
   * - test=regs
     - every register, unmapped addresses, CTRL and STREAM_END ordering
   * - test=cases
     - cases generated by the model (every anchor alignment mod 32, addresses
       near 0 and 2^48, long and false anchors, anchors near 65,535 bytes,
       long anchors near 2^48, anchors in the last line below 2^48 with
       ``O`` mod 16 above ``A - (2^48 - 32)``), and lone candidates that
       measure the latency bound at anchor lengths 1, 16, 17, 48 and 96, the
       longest whose match ends in the first window and two anchors at the
       top clamp (``A = 2^48 - 64`` and ``2^48 - 96``), each at 64 start
       delays, and lone candidates at window base 0 (``A`` of 0, 8, 16, 32,
       48, 63, 64 and 80) with the match ending at the first and last byte of
       every line

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation (Icarus) in which no control output is unknown after
reset, the skew schedule check at SS and FF, and the floorplan check of
utilization, halos, pin sides, macro orientation, chains and routing layers.

Changes after release
---------------------

Each release is laid out in full from the RTL by ``make signoff``, and is then
frozen. A change to a frozen release is made as an ECO on its database.

* The RTL, bench and formal harness changes of ECO N are one patch,
  ``eco/ecoN.patch``, which make applies to a copy under
  ``build/ecoN/source``. That copy's design file names the copied files.
* The ECO stage ``eco/ecoN.tcl`` starts from the release's hand-off database
  and its extracted parasitics, and its route attempts, finish stage, own
  checks and views reuse the release's scripts in ``build/ecoN``.
* The ECO's sign-off configuration includes the same locked limits and the
  shared settings (``signoff/tawny_mxe.common.toml``), names the patched
  design and its synthesis, and holds a [frozen] table against the released
  database and the ECO's own targets as goals.

ECO 1 (release 1.2) was made this way on release 1.1. Its files stay in
``eco/`` and run at commit 3c61937, where ``make signoff`` still includes
them. Its rule, that a mem reset ends only the lost slots and frees no
comparator lane, is part of the RTL from release 1.3 on (Resets above).
