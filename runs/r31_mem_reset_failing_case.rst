Run 31: the mem reset failing case on release 1.1
=================================================

Release 1.1 (commit 33843ab) misses the latency bound when a mem reset falls
just after a lone window's last beat. The ECO 1 bench gives ``test=reset_mem``
a mem reset latency phase for that case, and we ran it first on release 1.1's
RTL. ``make eco1-release-bench`` (commit of this record) runs ``signoff run
--only bench`` with release 1.1's RTL and the ECO's patched bench, and passes
only when the phase fails.

For anchors of 1, 16, 17, 48, 96 and 191 bytes, each in a round of its own, a
lone candidate's window is read with memory at 40 ns, and ``mem_rst_n`` falls
half a mem_clk period after the edges 0 to 13 cycles after the window's first
R beat, and once 0.40 ns after its last beat. A window that lands must give its
match within 13.41 core cycles of the last beat, one that does not must end as
a read error (ERR_DROP, ERR_ADDR, no match), and a candidate offered in the
first cycle after the reset must complete within the bound.

Release 1.1 fails 12 of 90 rounds, at the pin 7 cycles after the first beat
(0.625 ns after the last beat) and at 0.40 ns after it, for every anchor::

    BENCH FAIL at 15885.097 ns: mem reset, anchor 1, pin 7 cycles after the first beat: match_valid 14.470 ns after the last beat, bound 11.917 ns
    LATENCY mem reset, anchor 191 alignment 0, 15 pin points: 8 landed, 7 read errors, worst 27.39 core cycles, next candidates worst 12.36 on the same ARID 13 times, bound 13.41
    RUN mem_reset_latency: 90 rounds, 48 landed and 42 read errors, worst 27.39 core cycles from the last R beat to match_valid, 12.40 for the candidate after each reset, bound 13.41
    PASS eco1-release-bench: release 1.1's RTL fails the mem reset latency phase of test=reset_mem

The cause is the lost-slot pulse, which freed every comparator lane two
cycles after the last pop from the return FIFO. The window had landed, its
lane was gone at the lookup, and the engine walked the window itself, the
longer the anchor the later. Pins 0 to 6 come before the last beat and end the
window as a read error on both RTLs, and pins 8 to 13 reach the core after the
window's lookup.

Latency in core cycles from the last R beat to ``match_valid`` for the windows
that landed, release 1.1 against the patched copy (``signoff run
signoff/tawny_mxe_eco1.toml --only bench``, run on the same commit):

.. list-table::
   :header-rows: 1

   * - Pin
     - L = 1
     - 16
     - 17
     - 48
     - 96
     - 191
   * - 7 cycles after the first beat
     - 16.28 / 12.28
     - 17.26 / 12.26
     - 16.65 / 11.65
     - 18.54 / 11.54
     - 20.68 / 11.68
     - 27.32 / 12.32
   * - 0.40 ns after the last beat
     - 15.79 / 11.79
     - 17.18 / 12.18
     - 17.32 / 12.32
     - 19.21 / 12.21
     - 22.25 / 12.25
     - 27.39 / 12.39
   * - 8 to 13 cycles, worst
     - 12.41 / 12.41
     - 12.39 / 12.39
     - 12.34 / 12.34
     - 12.33 / 12.33
     - 12.37 / 12.37
     - 12.29 / 12.29

The patched copy passes every round, worst 12.41 cycles, and the other 16
bench items pass on both. The figures move by up to 1.5 cycles from the same
phase run alone, because it now follows the other mem reset phases of
``test=reset_mem`` in one run.
