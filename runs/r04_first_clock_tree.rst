Run 4: first clock tree with the skew schedule
==============================================

The back half started from the placement of run 2 (RTL of commit 54d286d at
two engines, WNS -285 ps before the tree) with ``flow/5_cts.tcl`` as it stood at
02:05, 6 threads. It built the trees of core_clk, mem_clk and reg_clk, hung the
four scheduled groups of ``flow/skew_schedule.tcl``, and stopped after 40
minutes, before timing and hold repair, with::

    [ERROR STA-0341] incomplete command at end of file.

OpenROAD reads a script as it runs it, and ``flow/5_cts.tcl`` was rewritten in
place during the run, so the end of the file it read was cut off. Scripts are
since replaced by writing a new file and renaming it. No routing, GDS or
sign-off run followed.

What the run did measure
------------------------

The clock cells' delay ratio between SS and FF came out at::

    Clock cell delay ratio SS/FF: 1.631, largest offset that lands within 15 ps at both: 62.5 ps

so the schedule's offsets are capped at 62 ps (review case C4), and the loop
registers' planned -50 ps is inside the cap. The groups landed as follows
(ps from the mean arrival of the unscheduled flops of their clock)::

    loop_registers core_clk plan -50 ss -59.5 -56.6
    loop_registers core_clk plan -50 ff -43.6 -41.2
    staging_macros core_clk plan 0 ss -2.1 -1.2
    staging_macros core_clk plan 0 ff 0.8 1.8
    core_macros core_clk plan 0 ss -34.1 45.9
    core_macros core_clk plan 0 ff -12.6 64.0
    return_writes mem_clk plan 0 ss 0.7 5.7
    return_writes mem_clk plan 0 ff -4.8 -0.2

Three groups land within 15 ps of their plan at both corners. The
``core_macros`` group (the two stream banks on the west side, the pending
table in the north-east corner and the read side of the four return macros
on the north edge) spans the whole die from one root and misses by 64 ps.
It has to be split by place, or left on the register tree as unscheduled
pins, in the next run.

Not checked: insertion delay, skew of the unscheduled flops, hold, timing
after the tree, routing and everything after it.
