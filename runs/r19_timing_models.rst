Run 19: timing models that agree with the block at the ports
=============================================================

The views check of run 12's hand-off failed every model against the block's
own timing. We read the arcs of a few ports in the models against the block's
paths at SS in func mode, with their clock arrivals, derates and CRPR.

Cause
-----

``cand_data[50]`` has a setup arc of 266.4 ps (fall) in the model. The
block's worst path ends at ``u_intake.a_page[4]``::

    33.41    0.04  491.97 v u_intake.a_page[4]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    19.02    2.57 1099.45 ^ u_intake.a_page[4]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                  0.00 1099.45   clock reconvergence pessimism
                -19.50 1079.94   library setup time

That is 491.97 - 210.55 + 19.50 = 300.9 ps, with the data derated late and
the capture clock derated early. Without derates the same path gives
468.54 - 221.63 + 19.50 = 266.4 ps, which is the model's figure. Hold at
``u_intake.a_offset[50]`` gives 72.1 ps in the block and 52.2 ps without
derates, again the model's figure. CRPR is zero on both paths.

A model written from a session with the derates set to 1.0 was the same file
as the hand-off's, apart from the library name, so ``write_timing_model``
ignores ``set_timing_derate``. The recorded reason (late clock for setup,
early for hold) was wrong: the model counts the right clock paths, without
derates.

In a wrapper with the constraints' ``set_timing_derate -early 0.95`` and
``-late 1.05``, the model's setup and hold arcs stayed as written, and its
clock-to-output arcs moved by the derates (``reg_rdata[1]`` fall from 556.5
to 584.3 ps). So the chip would take the setup and hold arcs underated,
and derate the clock-to-output once. The output tables were also above the
block: 556.5 ps at 5.22 fF for ``reg_rdata[1]``, where the block's underated
arrival is 503.2 ps. The models carried only the late clock-to-output arc.

Fix
---

The views stage keeps the model writer's pins, arcs and table loads and
replaces every value by the block's own timing with the constraints' derates.
Setup and hold come from ``find_timing_paths`` from each input at zero delay.
Clock-to-output comes from the arrivals at each output at every load of its
table, divided by 1.05 in one arc and by 0.95 in a second, early arc. Two
things were found on the way:

- OpenSTA keeps only the first of two timing groups with the same pins, type
  and condition. With ``sdf_cond : "early"`` on the second one, the wrapper
  took the late arc for max and the early one for min.
- After the SPEF is read, a ``set_load`` below the load at the first timing of
  the net is not seen (``scan_out[15]``: 638.81 ps at 5 fF, and the same at
  2.0 and 0.2 fF, until the SPEF was read again). The stage reads the SPEF
  again for each step of loads.

The check's wrapper now takes the constraints' global derates, and judges the
early clock-to-output too.

Results
-------

Largest difference, model minus block, over every port (limit 2 ps):

.. list-table::
   :header-rows: 1

   * - Case
     - Setup before
     - Hold before
     - Late before
     - Early before
     - Every figure after
   * - func SS
     - -34.5
     - -23.7
     - +56.5
     - +76.2
     - under 0.05
   * - func FF
     - -23.3
     - -15.5
     - +25.9
     - +33.8
     - under 0.05
   * - shift SS
     - -34.5
     - -23.7
     - +56.5
     - +76.2
     - under 0.05
   * - shift FF
     - -20.5
     - -15.5
     - +25.9
     - +33.8
     - under 0.05

::

    PASS func ss late: 207 ports, block 380.0 to 638.8 ps, largest model difference -0.0 ps at reg_rdata[6], limit 2.0
    PASS func ss early: 207 ports, block 321.1 to 509.4 ps, largest model difference -0.0 ps at scan_out[0], limit 2.0

The "before" figures are the new check on the hand-off's models. The old
check, without derates in the wrapper, read +28.2 ps late at SS and did not
judge the early arc. With the early arcs removed from the new func SS model,
the check fails with +33.1 ps at ``axi_arvalid``.

The models' setup and hold arcs are single values at no input slew. With
20 ps at every input and clock port, the block's own figures at SS in func
mode moved by -2.0 to +3.9 ps in setup, -4.1 to +1.0 ps in hold and +2.2 to
+4.6 ps in clock-to-output, which the models cannot show.

Not checked: the TT models, which are written the same way; ``make views``
and ``make views-check`` as make targets, since the sessions were run one by
one on a copy of the hand-off with the same scripts and variables; the models
in a chip session with its own clock tree.
