Run 12: the whole target again from a clean checkout
====================================================

Run 11 reached its hand-off in three invocations of ``make signoff``, since
the ECO script changed twice between them. Run 12 repeats the target in one
pass: ``make signoff THREADS=12`` in a clean clone of commit 6185af5, which
holds the ECO script of run 11's hand-off and its ``runs/signoff.csv``.

It ran to its end in 2 hours 17 minutes (placement 13 minutes, clock trees
16, detailed route 43, ECO 31, sign-off 13, own checks 5), the first minutes
beside a CI rehearsal on 8 threads. Every stage
gave the figures of run 11: placement -5.0 ps, 13,506 router violations after
the first iteration, -44.4 ps before the ECO, -16.0 ps after it at the finish
stage's own report, and the same sign-off and project checks.

::

    PASS  crossings    13 of 13 items passed, 106 s
    PASS  drc          3 of 3 items passed, 562 s
    OPEN  slack        35 of 36 items passed, 139 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tawny_mxe (not signed off): 26 passed; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS own checks

SIGNOFF OPEN means that every miss is a row in ``signoff/pending``: setup at
SS in func (-22.9 ps), slew (93 pins at SS) and the rtl check. The record
check passing shows that the run's main figures lie within 2% of run 11's.
