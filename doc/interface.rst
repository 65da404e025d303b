Tawny-MXE interface
===================

Tawny-MXE takes candidate matches from the anchor block, reads a 256-byte
window of the DRAM-resident cache around each one, compares the window with the
input stream backward and then forward, and sends the extended match to the
encoder. This note gives what is seen at the ports and registers of
``tawny_mxe``. Every result depends only on the stream, the cache contents and
the read responses. Where a section says that an order is free, the testbench
must accept every order.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``mem_clk``
     - in
     - 1
     -
     - AXI clock, 800 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz
   * - ``core_rst_n``, ``mem_rst_n``, ``reg_rst_n``
     - in
     - 1
     - none
     - resets, active low, asserted asynchronously (see Resets)
   * - ``cand_valid``, ``cand_ready``, ``cand_data``
     - in, out, in
     - 1, 1, 128
     - core_clk
     - candidates from the anchor block
   * - ``strm_valid``, ``strm_ready``, ``strm_data``
     - in, out, in
     - 1, 1, 128
     - core_clk
     - input stream, 16 bytes a transfer
   * - ``match_valid``, ``match_ready``, ``match_data``
     - out, in, out
     - 1, 1, 96
     - core_clk
     - extended matches to the encoder
   * - ``axi_arvalid``, ``axi_arready``, ``axi_arid[5:0]``,
       ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``,
       ``axi_arburst[1:0]``
     - out, in, out
     -
     - mem_clk
     - AXI4 read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rid[5:0]``,
       ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in, out, in
     -
     - mem_clk
     - AXI4 read data channel
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     -
     - reg_clk
     - register access from the management controller
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     -
     - reg_clk
     - register acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - scan_clk
     - scan chains, connected at scan insertion

The three functional clocks are asynchronous to each other. Every function
holds with each clock at or below its rated frequency, in any ratio. The figures
in cycles and nanoseconds, such as the latency, the rate and ``reg_ack`` within
64 cycles, hold at the rated frequencies. In shift mode the tester's scan_clk
arrives on ``core_clk``, ``mem_clk`` and ``reg_clk``. The top has one
parameter, ``ENGINES`` (2 to 6, default 2), the number of extension engines. It
changes timing and throughput but no rule in this note.

A transfer on a valid/ready port or AXI channel takes place at a rising clock
edge at which valid and ready are both high. Once the block raises
``match_valid`` or ``axi_arvalid``, it holds the signal and its data until the
transfer. The only exceptions are a core reset for ``match_valid`` and a mem
reset for ``axi_arvalid``. The senders must follow the same rule, except at a
core reset (see Stream counts). Every output is driven from a register, and no
output depends on an input in the same cycle, except that ``axi_arvalid`` falls
with ``mem_rst_n`` (see Resets).

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - candidate offset ``O``
     - cand_data [63:0]
     - stream offset of the anchor's first byte
   * - candidate address ``A``
     - cand_data [111:64]
     - cache byte address of the same byte
   * - anchor length ``L``
     - cand_data [127:112]
     - anchor length in bytes
   * - stream byte ``k``
     - strm_data [8k+7:8k]
     - stream offset ``C + k``, with ``C`` the accepted count before the
       transfer
   * - match offset
     - match_data [31:0]
     - low 32 bits of ``O - b``
   * - match address
     - match_data [79:32]
     - ``A - b``
   * - match length
     - match_data [95:80]
     - ``b + f``
   * - beat byte ``k``
     - axi_rdata [8k+7:8k]
     - cache byte at the beat's address plus ``k``

Here ``b`` and ``f`` are the backward and forward lengths defined under
Extension. The cache byte at address ``a`` is compared with the stream byte at
offset ``O + (a - A)``.

Stream counts
-------------

We keep two byte counts of the stream, both 64 bits wide and both 0 after a
core reset.

* The accepted count ``C`` grows by 16 at every stream transfer. It is used by
  the intake checks and the hold-off.
* The written count ``Cw`` counts bytes written into the stream buffer. The word
  accepted in cycle ``t`` is written in cycle ``t+1``, so ``Cw`` equals the
  value that ``C`` had one cycle earlier. The engines use only ``Cw`` to decide
  whether a stream byte is present.

Offsets never wrap, and they restart at 0 only at a core reset. The anchor
block and the stream source may drop ``cand_valid`` and ``strm_valid`` without
a transfer when ``core_rst_n`` falls, and what they offer after it rises is
numbered from 0.

Intake
------

A candidate is checked in the cycle in which it is accepted at the port, with
``C`` taken before any stream transfer of the same cycle. The first check that
applies decides its fate.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Condition
     - Result
   * - 1
     - ``L = 0``
     - dropped, DROP_MALFORMED
   * - 2
     - ``O > C + 4096``
     - dropped, DROP_MALFORMED
   * - 3
     - STREAM_END set in the core's copy of CTRL and ``O >= C``
     - dropped, DROP_MALFORMED
   * - 4
     - ``C > 8128`` and ``max(0, O - 64) < C - 8128``
     - dropped, DROP_AGE
   * - 5
     - none of the above
     - takes a free slot (0 to 63, see Where requests meet) and its window is
       read

Every accepted candidate counts in CAND_COUNT, including dropped ones. A
dropped candidate takes no slot and reads nothing.

The checks are exact. With ``C = 16384``, for example, ``O = 8320`` is at the age limit and accepted, ``O = 8321``
is one byte inside it and ``O = 8319`` is dropped. ``O = 20480`` passes step 2
and ``O = 20481`` fails it. With STREAM_END set, ``O = 16383`` passes step 3
and ``O = 16384`` fails it.

The age limit keeps a margin of 64 bytes below the 8192 bytes that the buffer
holds. The margin covers four stream transfers, which are the transfer in the
acceptance cycle and the three after it. From the fourth cycle after
acceptance on, the new slot's floor holds the stream port (see Hold-off).

``cand_ready`` comes from a register. It is low only in these cases:

* in the two cycles after each acceptance, so the port takes at most one
  candidate every three cycles,
* while every slot is live or claimed by a candidate in the intake's four
  check stages,
* while a checked candidate waits for the pending-table port or the request
  queue,
* while the core is in reset and while the core's ports are closed after a
  reset of any domain.

The request queue holds 8 window reads besides the one on offer at the AR
port. The AXI master takes at most one read from it every second mem_clk
cycle, or every fourth for a split window, and none while 32 bursts are
outstanding or ``axi_arready`` is low. With ``axi_arready`` held low from idle,
the port accepts 14 candidates that pass the checks (9 reads queued or on
offer, 5 candidates in the intake) and then holds ``cand_ready`` low.

Window reads
------------

The window base is

* ``W = 0`` when ``A < 64``, otherwise ``A - 64`` rounded down to a multiple of
  32,
* then ``W = min(W, 2^48 - 256)``.

The window is the 256 bytes ``[W, W + 256)``, read as 8 beats of 32 bytes. It
holds 64 to 95 bytes behind the anchor and 161 to 192 bytes ahead of it when
neither clamp applies. We keep 8 aligned beats rather than exactly 192 bytes
ahead, because a ninth beat would cost the rate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - AR field
     - Value
   * - ``axi_arid``
     - slot number
   * - ``axi_araddr``
     - ``W``, or the 4 KB boundary for the second burst of a split window
   * - ``axi_arlen``
     - number of beats in the burst minus 1 (7 for a window in one burst)
   * - ``axi_arsize``
     - 3'b101 (32 bytes)
   * - ``axi_arburst``
     - 2'b01 (INCR)

A window that crosses a 4 KB boundary (``W mod 4096 > 3840``) is read as two
bursts with the same ARID. The first covers ``[W, B)``, with ``B`` the next
4 KB boundary, and the second covers ``[B, W + 256)``. The first is issued
before the second, and the AXI rule of per-ID order then returns the window's
beats in address order.

At most 32 bursts are outstanding, counted from the AR transfer to the beat
with ``axi_rlast``.

An ARID is the slot's number, and a slot issues a new window only after every
beat of its previous window has returned. No ARID is therefore issued while a
burst with that ID is outstanding, except the second burst of a split window.
This also holds across a core reset (see Resets).

Beats of different IDs may interleave. The block counts beats per slot, and a
window has landed when its eighth beat has been written into the staging
buffer. ``axi_rlast`` is used only for the outstanding count. The fabric must
return exactly ``axi_arlen + 1`` beats for each burst and only IDs that are
outstanding. ``axi_rready`` falls while the 64-beat return FIFO is full. The
core takes a beat from the return FIFO in every core_clk cycle in which the FIFO
holds one, outside resets, except that a beat waits one cycle while the anchor
comparator reads its staging bank for the same window. At most three beats wait
between the first beats of two windows, and a window's last beat never waits,
so a window's eight beats take 11 core_clk cycles at most on average, and at the
rated frequencies ``axi_rready`` is low only around a reset.

Extension
---------

A landed slot is handed to a free engine. A fresh candidate is extended
backward and then forward. A replayed match (see Park and replay) continues
forward from where it parked.

* The backward length ``b`` counts the equal byte pairs at ``a = A - 1``,
  ``A - 2`` and so on. It stops at the first mismatch, at ``b = 64``, at
  ``b = A`` (cache address 0) and at ``b = O`` (stream offset 0).
* The forward length ``f`` counts the equal byte pairs at ``a = A``, ``A + 1``
  and so on, the anchor's own bytes first. It stops at the first mismatch, at
  ``a = 2^48`` and at ``b + f = 65535``. At the window end (``a = W + 256``)
  the match parks unless one of these stops applies there. This holds also
  when the next stream byte is at ``Cw`` with STREAM_END set, and the match
  then ends when the next window lands.
* If ``f`` stops at a mismatch inside the anchor (``f < L``), the candidate is
  dropped and counted in DROP_ANCHOR. A cache line rewritten since the anchor
  block indexed it shows up this way, and it never becomes a match.
* The length and address stops end a match wherever they fall, inside the
  anchor as well, and such a match is emitted. For example, a candidate with
  ``L = 65530``, ``b = 6`` and equal bytes throughout is emitted with length
  65535, and its last anchor byte is never compared.
* Otherwise one match is emitted with offset ``O - b``, address ``A - b`` and
  length ``b + f`` (see Formats). The slot is free once the match enters the
  output FIFO or the candidate is dropped. MATCH_COUNT counts matches
  transferred at the match port.

Every accepted candidate has ``L >= 1``, because intake drops ``L = 0`` as
malformed.

Every accepted candidate ends once its last window has landed and every stream
byte that it compares is below ``Cw``, or STREAM_END is set, as long as the
encoder keeps taking matches.

The block compares a window with the stream while the window is being
received. When that comparison has found where the match ends in the window
(an unequal byte, the window end or a limit), no forward step follows the
landing, so an anchor of any length adds nothing to the latency. Otherwise the
forward pass runs after landing as described above. Bytes compared before a
landing count only if that window lands without error. Which bytes were compared before the landing, and by which
unit, is not visible at the ports, and every result above depends only on the
stream, the cache contents and the read responses.

Matches leave in the order in which they complete. The testbench compares the
set of matches, not their order.

The output FIFO holds 8 matches, the register that drives ``match_data``
included. That register is loaded only while ``match_valid`` is low, so after
every transfer ``match_valid`` is low for at least one cycle and the port
carries at most one match every two core_clk cycles. While the FIFO holds a
match, ``match_valid`` is low only in the cycle after each transfer and during a
core reset. A match that completes while the FIFO is empty is offered in the
next cycle. An engine whose match finds the FIFO full holds it until there is
room.

Park and replay
---------------

A match that reaches the window end parks. Its context is written back to its
own slot's entry in the pending-match table, and the next window is read into
the same slot with the same ARID. The next window's base is ``W + 256``,
clamped like any base to at most ``2^48 - 256``, and the 4 KB rule applies to it
as well. When it lands, the match continues forward at ``a = W + 256``. A match
may park any number of times, and parking never changes the result. Every
parked window that is requested counts in PARK_COUNT.

Stream waits and STREAM_END
---------------------------

A compare step may use a stream byte only if its offset is below ``Cw``. When a
step needs a byte at or beyond ``Cw``:

* with STREAM_END set in the core's copy, the bytes at or beyond ``Cw`` compare
  as mismatches,
* otherwise the match waits. It gives up its engine, its context is written back
  to its table entry, its window stays in staging and no read is issued. The
  slot is dispatched again once ``Cw`` has passed the byte it needs or
  STREAM_END is set.

Backward steps follow the same rule, so a candidate that leads the stream waits
before its backward pass. Whether a waiting step first compares the bytes below
``Cw`` and ends at an earlier mismatch is free, because the result is the same.

Software sets STREAM_END only after the last stream word of the stream has been
accepted. The stream port stays open while STREAM_END is set, but a match that
reaches ``Cw`` with STREAM_END set ends there, so stream words sent after
STREAM_END make the lengths near the old end depend on timing. Clearing
STREAM_END affects only later steps.

Read errors
-----------

A window in which any beat has ``axi_rresp`` other than OKAY (2'b00) has
failed. It still lands after its eighth beat, and then:

* a fresh candidate is dropped and counted in ERR_DROP,
* a parked match is emitted with the length ``b + f`` that it had reached at
  the park and is counted in ERR_TRUNC. This holds also when it parked inside
  its anchor (``f < L``), because every byte of that length was compared
  equal. Nothing compared in the failed window counts.

For example, a candidate with ``L = 300`` and ``b = 10`` whose first window
ends 192 bytes after the anchor's first byte parks with ``f = 192``. If its
second window fails, the match is emitted with length 202.

ERR_ADDR takes the base of the failed window, for the most recent slot ended
this way.

Hold-off
--------

The stream buffer holds the latest 8192 bytes. Each live slot (accepted and not
yet finished) has a floor ``F``, the lowest stream byte it may still read.

* From acceptance until the match first parks or waits, ``F = max(0, O - 64)``.
  This includes the intake's check stages, however long a checked candidate
  waits there. A candidate that is then dropped holds the port only in the
  second cycle after its acceptance, before its checks are known.
* At each park or wait, ``F`` becomes the lowest stream byte that the match
  still needs, and it keeps that value until the match runs again. After the
  backward pass this is the stream byte of the compared-up-to position, so a
  match that parks inside its anchor keeps every anchor byte that it has not
  yet compared. For a wait before the backward pass it stays
  ``max(0, O - 64)``.
* A slot leaves the hold-off when its match is sent or dropped.

The next stream word overwrites bytes ``[C - 8192, C - 8176)``. With
``C >= 8192``, no stream transfer is accepted in a cycle in which a live slot
has ``F >> 8 = (C - 8192) >> 8``, where ``C`` is the count at the start of the
cycle. The floor of a slot accepted in cycle ``t`` takes part from cycle
``t + 4`` at the latest (see Intake). We track floors at 256-byte granularity,
so the port may stall up to 255 bytes earlier than a byte-exact rule would.
Floors are compared modulo 16 KB, so a candidate that is dropped also holds the
port in the second cycle after its acceptance when its floor is a multiple of
16 KB from that block. The floors of live slots and of candidates that pass the
checks are never that far from it. ``strm_ready`` is low only while a floor
holds the port, while the core is in reset and while its ports are closed after
a reset of any domain.

No byte that a live slot may still read is ever overwritten. A match that
waits for a stream byte not yet written has its floor within 80 bytes of
``C``, far above the byte being overwritten, so it never holds the stream
port. Waits therefore cannot deadlock with the hold-off.

A long anchor moves its floor by at most one window (256 bytes) per window
read. Once its floor is the oldest, the stream port stalls until the anchor
has been compared or the match has ended.

Latency
-------

The bound below applies to a candidate of any anchor length whose match has
``b <= 16`` and ends in a window with ``f <= L + 16``, when nothing contends
with it. That means its slot is the only live slot, every stream byte that the
match compares is below ``Cw`` when the first beat of that window is written
into staging, the stream port is idle from then on, the return FIFO holds no
beat of another slot, the output FIFO is empty (``match_valid`` low) and
``match_ready`` is high.

* ``match_valid`` is high at the eighth core_clk edge after the edge that writes
  the last beat of that window into staging, at the latest.
* The return FIFO crossing adds at most 4 core_clk cycles plus one mem_clk
  period between the R transfer of that beat and its staging write, and one
  core_clk cycle more for each earlier beat of the window that waited for the
  anchor comparator (at most three, see Window reads).
* At the ports, ``match_valid`` is high within 12 core_clk cycles plus 1.25 ns
  (11.92 ns) after the mem_clk edge of the last beat's R transfer. The two
  terms above are not added in full: a beat waits only while the comparator
  catches up with its own window, and in the latency runs the bound holds at
  every start delay, with and without such waits.

For an anchor that runs into later windows, the window meant here is the one in
which the match ends, and the bound counts from that window's last beat. The
bound does not apply to a candidate with ``A >= 2^48 - 32`` whose ``O`` mod 16
is greater than ``A - (2^48 - 32)``, whose result may come up to about 8 cycles
later. The testbench checks ``L`` = 1, 16, 17, 48 and 96, and the longest
anchor whose match still ends in the first window.

Windows of other slots whose remaining beats the memory holds back are no
contention either, once their contexts have been read: they use no port,
bank, engine, table cycle or comparator step. With up to two such windows
open, the bound holds for a fresh candidate and for a replay, also one whose
match ends in line 7 of its second window. The testbench checks this with one
and two held windows.

A mem reset is no contention for a slot whose window has landed: the bound
holds for it, whatever the reset ends around it. The testbench checks ``L`` =
1, 16, 17, 48, 96 and 191 with ``mem_rst_n`` falling at 14 points one mem_clk
cycle apart from the window's first beat on, and 0.40 ns after its last beat.

Resets
------

Each reset pin goes through a two-flop synchroniser in its own domain. We count
the first clock edge after the pin falls as edge 1. The synchroniser output is
asserted after edge 2, or after edge 3 when the pin falls too close to edge 1
for the first stage. Every edge count below is one higher in that case.

* ``cand_ready``, ``strm_ready`` and ``match_valid`` fall at edge 3 of
  core_clk, ``axi_rready`` at edge 3 of mem_clk, and ``reg_ack`` is held low
  from edge 3 of reg_clk. The mem and reg logic is reset at that same edge.
  ``axi_arvalid`` follows ``mem_rst_n`` itself, as given below.
* Each core unit registers its own copy of the core reset, so the core's state
  (slots, stream counts, live count, counters) is cleared at edge 4.
* A transfer can still take place at edge 3, because ready and valid are
  sampled before they fall. A candidate or stream word accepted at or before
  edge 3 is lost with the rest of the state, and a match transferred at
  edge 3 has left the block.

``mem_rst_n`` is the AXI ARESETn and gates ``axi_arvalid`` directly, within
255 ps of the pin falling. ``axi_arvalid`` is therefore low at every mem_clk
edge at which ``mem_rst_n`` is low (at edge 1 only when the pin falls at least
255 ps before it), and at the first three edges at which the pin is high again,
because the synchroniser holds the mem logic in reset at the first two and the
offer has been cleared by the third. It can be high again from the fourth such
edge on. The fabric holds ``axi_rvalid`` low while ``mem_rst_n`` is low, as
AXI4 requires of a subordinate in reset, and ``axi_arready`` may take any
value then. ``axi_rready`` can stay high up to edge 3, but no R transfer
completes after the pin falls.

A mem or reg reset closes the core's ports at the core_clk edge given in the
candidate row of Resets during transfers. They close even when the pin has
risen again by then, because each reset is held as a request until the core
has seen it. Up to that edge a candidate or stream word is accepted as usual,
and a candidate accepted then ends as in the same row.

A reset pin must stay low for at least two cycles of its own clock.
``mem_rst_n`` rises in step with mem_clk, as AXI4 requires of ARESETn. Each reset
is also held as a request to every other domain that it touches until that
domain acknowledges it, so a reset of any length is seen,
even one of a few core_clk cycles between two reg_clk edges. While a domain is
in reset, none of its ports accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Ports
     - State
   * - core
     - ``cand_ready``, ``strm_ready`` and ``match_valid`` are low. The AXI
       master keeps ``axi_rready`` high and discards the beats of every
       outstanding read. An AR already offered stays offered until its
       transfer. No new AR is issued until no read is outstanding. The register
       port stays open. The core's ports reopen only when the core has left
       reset and both the mem and the reg side have acknowledged.
     - Every slot, the stream buffer contents, the output FIFO and ``C`` and
       ``Cw`` are cleared, so a match not yet transferred is lost. The counters
       and ERR_ADDR clear to 0. The register block sends CTRL to the core again
       before the ports reopen.
   * - mem
     - ``axi_arvalid`` is low from the fall of ``mem_rst_n`` until the fourth
       mem_clk edge at which the pin is high again. ``axi_rready`` is low while
       the mem logic is in reset. ``cand_ready`` and ``strm_ready`` are low
       until the crossing has been cleared. The match port carries on.
     - ``mem_rst_n`` is the AXI ARESETn, and the fabric drops its reads too. The
       core first stops popping the return FIFO and writing the request queue,
       writes every beat that it has already popped into staging and passes it
       to the anchor comparator. Only then does it end the lost slots, those
       whose current read has entered the request queue and whose window has
       not landed (queued, issued or partly returned). The beats still in the
       return FIFO are lost. Each lost slot ends as a read error (see Read
       errors), so a parked one emits its match as extended so far, and the
       slot is freed only after its drop is counted or its match is in the
       output FIFO. A slot whose current window has landed
       carries on with its comparator lane and compared-up-to position, and
       the latency bound holds for it. Landing belongs to the current window:
       a parked slot whose next read has entered the request queue is lost. A
       read still held in the core is sent after the ports reopen. The
       counters are kept.
   * - reg
     - ``reg_ack`` is low. ``cand_ready`` and ``strm_ready`` are low until the
       core has acknowledged. The match port carries on.
     - CTRL returns to 0 and the core's copy follows. An access in progress is
       abandoned without ``reg_ack``, and the master must repeat it. The
       counters are kept.

A transfer offered in the first cycle after a reset ends waits with ready low
until its port reopens, and then completes as usual. The core's ports after a
mem reset shorter than their closing time are the exception given above: a
candidate or stream word offered before they fall is accepted. STATUS bit 8 shows whether
the core's ports are open. Overlapping resets of several domains lose what each
reset loses. Each port then reopens once every reset that closed it has been
acknowledged, and we do not test this case.

Registers
---------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. ``reg_ack`` is
high for exactly one reg_clk cycle per access and carries ``reg_rdata`` for a
read. In the next cycle the master drops ``reg_req`` or starts a new access.
``reg_rdata`` has no meaning while ``reg_ack`` is low. ``reg_ack`` follows
``reg_req`` within 64 reg_clk cycles, counted from the later of ``reg_req``
rising and the register port reopening after a reset. The port reopens at the
second reg_clk edge at which ``reg_rst_n`` is high, or the third when the pin
rises too close to the first for the synchroniser, and it samples requests from
the next edge on.

Registers are 32 bits wide at byte addresses, and ``reg_addr[1:0]`` is ignored.
Writes to read-only or unmapped addresses are acknowledged and ignored. Reads of
unmapped addresses return 0, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 65

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D584501
   * - 0x004
     - CTRL
     - RW
     - bit 0 STREAM_END, reset 0
   * - 0x008
     - STATUS
     - RO
     - [6:0] slots taken (0 to 64), counted from the context write after the
       four check stages until the match enters the output FIFO or the
       candidate is dropped. [8] core ports open.
   * - 0x010
     - CAND_COUNT
     - RO
     - candidates accepted at the port, dropped ones included
   * - 0x014
     - MATCH_COUNT
     - RO
     - matches transferred at the match port
   * - 0x018
     - DROP_MALFORMED
     - RO
     - candidates dropped by intake steps 1 to 3
   * - 0x01C
     - DROP_AGE
     - RO
     - candidates dropped by intake step 4
   * - 0x020
     - DROP_ANCHOR
     - RO
     - candidates whose forward pass stopped at a mismatch inside the anchor
   * - 0x024
     - ERR_DROP
     - RO
     - fresh candidates ended without a match by a read error or a mem reset
   * - 0x028
     - ERR_TRUNC
     - RO
     - parked matches emitted early by a read error or a mem reset
   * - 0x02C
     - PARK_COUNT
     - RO
     - parked windows requested
   * - 0x030
     - ERR_ADDR_LO
     - RO
     - ERR_ADDR[31:0]
   * - 0x034
     - ERR_ADDR_HI
     - RO
     - ERR_ADDR[47:32] in [15:0]

CTRL lives in the reg domain, and the core keeps a working copy. A CTRL write is
acknowledged once the core's copy holds the new value, so a candidate offered
after ``reg_ack`` is checked against it. The core side of this transfer takes
no reset, so a CTRL write made while the core is in reset is acknowledged
within the usual 64 cycles, and ``reg_ack`` can come while the core is still
in reset. The register block sends CTRL to the core again after every core
reset and before the core's ports reopen, so the first candidate after the
reset is checked against the written value.

STATUS, the counters and ERR_ADDR live in the core domain and are read through a
request and acknowledge crossing. The counters are 32 bits, wrap, and clear only
at a core reset. Once the core is idle (no live slot, output FIFO empty), the
counters satisfy CAND_COUNT = MATCH_COUNT + DROP_MALFORMED + DROP_AGE +
DROP_ANCHOR + ERR_DROP. Every match counted in ERR_TRUNC is also counted in
MATCH_COUNT.

Where requests meet
-------------------

Requests that meet on one address, slot or macro port are served in the orders
below, grouped by the resource they share. Where a row calls an order free,
the testbench must accept every outcome that the row allows. Unless a row says
otherwise, an order changes only the timing and the order of matches at the
match port, and not the set of matches or the counter values once the core is
idle.

Candidate intake
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - stream transfer and candidate in one cycle
     - The candidate is checked against ``C`` before the transfer.
   * - candidate at the age limit and stream transfers at full rate
     - A candidate with ``max(0, O - 64) = C - 8128`` is accepted. The
       transfer of its acceptance cycle and the three after it overwrite bytes
       below ``C - 8128`` only, and from then on its floor holds the port (see
       Hold-off), so none of its bytes is overwritten. A candidate one byte
       older is dropped as DROP_AGE, and its floor takes part in the hold-off
       only in the second cycle after its acceptance.
   * - candidate and a slot freed in one cycle
     - The intake sees a slot released in the cycle after the output stage
       takes the slot's outcome (a match into the output FIFO, or a drop). A
       context write takes the lowest-numbered slot that was free in the cycle
       before the write. A slot released in the write's own cycle or the one
       before is therefore passed over for a higher one, and a released slot
       can be taken from the second cycle after its release on. Which slot a
       candidate gets is seen only as its ARID, and the testbench checks ARIDs
       for reuse only.
   * - candidate and a CTRL write
     - The candidate is checked against the core's copy of CTRL in its
       acceptance cycle. A candidate offered after ``reg_ack`` sees the new
       value, and one accepted between the write and its ``reg_ack`` may see
       either. With STREAM_END, a candidate with ``O >= C`` accepted before
       the copy changes is dropped as DROP_ANCHOR rather than DROP_MALFORMED,
       which the testbench avoids by offering such candidates after
       ``reg_ack``.

Stream buffer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - stream write and engine read on one bank
     - The write (in the cycle after its transfer) goes first and the read waits
       a cycle. They never meet on one word, because engines read only bytes
       below ``Cw`` and the hold-off keeps writes out of every floor's block.
   * - two engine reads on one bank in one cycle
     - One read is served and the other waits. The priority among the
       engines rotates every cycle, so the order is free.
   * - stream write and a match waiting for that word
     - The match is dispatched again once the word it needs is written. A wait
       whose word is written in the cycle of its write-back is dispatched
       again at once, so no wait misses its word.
   * - stream transfer and a floor write-back in one cycle
     - A write-back only ever raises a slot's floor, so a transfer accepted
       against the old floor never overwrites a byte that the new floor
       protects.

Staging buffer
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - staging beat write and engine read on one bank
     - The beat write goes first and the read waits a cycle, or two behind a
       beat that waits for the anchor comparator. They never meet on
       one line, because beats go only to slots that have not landed and a
       slot's next window is requested only after its engine's last read of the
       current one.
   * - two engine reads on one bank in one cycle
     - As for the stream buffer, one waits and the order is free.

Pending-match table
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - pending-match table port (one access a cycle)
     - An engine's write-back goes first, then the dispatcher's read, then the
       intake write, then the anchor comparator's read of a window's context.
       They never meet on one entry with a write, because intake
       writes only free slots, a write-back is done before the slot's next
       request or redispatch, and the dispatcher reads only landed or woken
       slots. The comparator reads only slots whose window is being
       received, which no one writes then.
   * - park write-back and a fresh context write in one cycle
     - The park's write-back goes first and the fresh context is written in a
       later cycle. A park's write-back is taken only together with its window
       request, so while the request queue is full the engine holds it and the
       port serves the others.
   * - two engines writing back (park or wait) in one cycle
     - The lower engine index goes first. Write-backs are taken in engine
       order, so a park held for the request queue also holds a wait
       write-back of a higher engine.

Anchor comparator
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - anchor comparator and other users of a staging or stream bank
     - Stream writes and beats of other windows go first, then the
       comparator, then engine reads. A beat of the comparator's own window on
       the bank of its line read waits one cycle, at most three beats between
       the first beats of two windows and never a window's last. A comparator read that meets a write is tried again
       in the next cycle. An engine read waits a cycle on a bank that the
       comparator claims, also when a write on the other memory holds the
       comparator's read back in that cycle. The comparator compares every written line
       of a window that holds a lane, in line order, until it stops at an
       unequal byte or an unwritten word or the lane is freed at the
       engine's lookup, and drops no line before that. A comparison that
       has not reached the end of the match by the engine's lookup leaves
       the engine to walk the window itself, so the order is not visible in
       any result. The comparator reads only lines already written and words
       below ``Cw``.
   * - a window's error and bytes compared before its landing
     - The comparisons count only when the window lands without error. A read
       error or a mem reset on the window gives the outcome under Read errors,
       whatever was compared before it.
   * - mem reset and a lane
     - A mem reset frees no lane. A landed slot keeps its lane, and its
       comparison goes on. A lost slot keeps its lane until the lookup of its
       failed landing, whose outcome ignores the comparison.

Landed slots and engines
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - landing and a slot already queued for an engine
     - The queued slot is dispatched first, and the landed slot joins the
       queue.
   * - landing with nothing queued
     - The slot goes to an idle engine in the cycle of its last beat's staging
       write (see Latency). If no engine is idle, or an engine's write-back
       takes the table port in that cycle, the slot joins the queue.
   * - landing and dispatch of one slot
     - They never meet. A slot joins the queue only after it has landed or
       been woken, and it lands only while its window is being read.
   * - several queued slots and one idle engine
     - Queued slots are taken in turn, starting after the slot last taken from
       the queue. The order is free.
   * - landing and wake in one cycle
     - Both slots join the queue.
   * - landings and the slots ended by a mem reset
     - Landings go first. The ended slots are reported one a cycle in cycles
       without a landing, and each takes an engine for its error outcome (see
       Read errors).

Request queue and AXI read master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - a park and a new candidate wanting the request queue in one cycle
     - The park goes first. Both windows are read, so only the AR order
       differs.
   * - ARID reuse
     - No ARID is issued while a burst with that ID is outstanding. After a core
       reset the AXI master drains every outstanding read before any new AR.
   * - mem reset and a slot's last beat
     - A last beat popped from the return FIFO before the core stops popping is
       written into staging before the core ends the lost slots, so its slot
       lands and carries on with its lane. A slot whose last beat was not
       popped by then ends as a read error. Which happens to a beat in the
       crossing at the reset is free.

Match queue and match port
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - two engines finishing in one cycle
     - The lower engine index enters the output FIFO first. The match order is
       free and this is not tested.
   * - a dropped candidate and a match waiting for room
     - A candidate that ends without a match (DROP_ANCHOR or ERR_DROP) needs no
       room in the output FIFO, so its slot is freed ahead of a match from a
       lower engine index that waits for room.
   * - ERR_ADDR with several slots ended at once by a mem reset
     - The slots are ended one a cycle in a free order, and ERR_ADDR keeps the
       base of the last one.
   * - match transfer and core reset
     - A match transferred before the core sees the reset counts. Every other
       match is lost.

Registers and the core's copy of CTRL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - CTRL write and matches waiting on the stream
     - Once the core's copy has STREAM_END, every waiting match is dispatched
       again and ends at ``Cw``. With the stream finished, the result does not
       depend on the order.
   * - CTRL write and a match running in an engine
     - The engine takes the copy as it issues each stream read, so a step
       whose read was issued before the change uses the old value. When
       STREAM_END is set after the last stream word, a match that waits on the
       old value is woken at once and ends at ``Cw``, so the result is the
       same either way.
   * - CTRL write and the copy sent again after a reset
     - The write is acknowledged only after a transfer started after the write
       has reached the core, so the copy ends with the written value.
   * - counter event and counter read in one cycle
     - The read returns the value before or after the event, so the order is
       free.
   * - reset during a register access
     - A reg reset abandons the access (no ``reg_ack``). A core reset during a
       read of a core register returns the value before the reset or 0, and
       reads return 0 until the core's ports reopen. STATUS can also return
       bit 8 = 0 with the live count from before the reset. Bit 8 falls after
       edge 2 with the core's reset synchroniser, while the live count and the
       counters clear at edge 4 (see Resets), so a read captured at edge 3 or
       edge 4 sees both. A core reset during a
       CTRL write keeps the written value. The write is acknowledged as
       usual, also during the reset, and the value is sent to the core again
       before the ports reopen. A mem reset does not affect the register
       port.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

The table gives what becomes of a transfer that is offered or in progress at
each port when one domain alone is reset. The state that each reset clears is
listed under Resets, and a transfer offered in the first cycle after a reset
waits until its port reopens.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Port
     - core reset
     - mem reset
     - reg reset
   * - candidate
     - ``cand_ready`` falls. A candidate not yet finished is lost with the
       rest of the core state.
     - ``cand_ready`` falls at the third core_clk edge after edge 3 of
       mem_clk, or one edge of either clock later when a first synchroniser
       stage misses, which is at most 8.6 ns after ``mem_rst_n`` falls. It
       stays low until the ports reopen. A candidate whose window has not
       landed ends as a read error if its request was queued before the
       reset, and is read after the ports reopen otherwise. For a
       candidate accepted just before the reset, which one applies is free.
     - ``cand_ready`` falls at the third core_clk edge after edge 3 of
       reg_clk, counted as for a mem reset, and stays low until the core has
       taken CTRL again. Accepted candidates carry on, with the old copy of
       CTRL until then.
   * - stream
     - ``strm_ready`` falls. Every accepted word is lost, and ``C`` and
       ``Cw`` restart at 0.
     - ``strm_ready`` falls with ``cand_ready`` and stays low until the ports
       reopen. Accepted words are kept.
     - As for a mem reset.
   * - match
     - ``match_valid`` falls without a transfer, and the match is lost.
     - Carries on. Slots ended by the reset give their outcome under Read
       errors.
     - Carries on.
   * - AXI AR
     - An AR on offer stays until its transfer, and its beats are drained.
       A second burst of a split window that is not yet on offer when the
       core reset reaches the mem side is not issued.
     - ``axi_arvalid`` falls with ``mem_rst_n``, without a transfer, and the
       fabric drops the read. No AR is offered before the fourth mem_clk edge
       at which ``mem_rst_n`` is high.
     - Not affected.
   * - AXI R
     - ``axi_rready`` is high, and every beat of an outstanding burst is
       taken and discarded.
     - ``axi_rready`` is low during the reset. The fabric has dropped every
       outstanding read, so no beat is expected before the next AR.
     - Not affected.
   * - registers
     - Open. See the row on a reset during a register access.
     - Not affected.
     - ``reg_ack`` stays low, and the access is abandoned.

Anchor rule
~~~~~~~~~~~

Anchor bytes are compared by the anchor comparator as the beats that hold
them are written into staging, and the forward pass after landing starts at
the slot's compared-up-to position. The comparator's meetings with the other
users of the staging and stream banks and of the pending-match table are
given above.
