Run 15: proof of the shift-mode hold exceptions on run 12's hand-off
=====================================================================

The shift constraints remove the hold check on the crossing paths, because
each of them ends at a synchroniser's first stage on no chain, or at the D pin
of a scan flop that loads SI while scan_en is high. Two own checks now test
that reason on the hand-off. Both ran on copies of run 12's ECO netlist and
database, its ``scan_chains.txt`` and its ``1_synth.sync.txt``.

``scripts/check_shift_exceptions.tcl`` reads ``constraints/shift.sdc`` in
OpenROAD and records each ``set_false_path`` with its objects as the timer got
them. An exception with ``-to`` covers the data pins of those cells that its
``-from`` objects reach, or all of them without ``-from``. One with ``-from``
alone covers its fanout endpoints. Each covered pin must be the D pin of a
plain flop named ``stage1`` in a synchroniser scope and missing from every
chain, or the D pin of a scan flop whose SE net leads back to the scan_en port
through buffers only::

    PASS check_shift_exceptions: 167 endpoints of 7 hold exceptions: 37 synchroniser first stages, 130 scan flop D pins

It failed on two bad inputs, as it must:

- a copy of the netlist with ``u_axi.axi_araddr[3]`` SE tied low::

      FAIL endpoint u_axi.axi_araddr[3]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L): scan enable not driven from scan_en through buffers

- a chain list with ``u_regs.u_reg_sync.stage1[0]`` added to chain 15::

      FAIL endpoint u_regs.u_reg_sync.stage1[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L): synchroniser first stage on a scan chain

The scan shift simulation takes that list of endpoints and forces the inverted
D inside each flop model to X for the whole shift, so the forced value does
not reach other loads of the same net. Every chain must still return its random
pattern after its length in cycles. This asserts that neither a value nor an
unknown at these pins reaches a chain while shifting, for every cycle and not
only from the all-X start. A probe at the end of the shift showed the forced
nets and the first stages' outputs at X::

    PASS scan_shift: 16 chains, 167 exception endpoints held unknown

On the netlist copy with the tied SE, chain 14 fails::

    FAIL chain 14: 801 flops, 0 bits equal, 0 inverted, 192 unknown of 192
    FAIL scan_shift: 1 of 16 chains, 167 exception endpoints held unknown

The structural check takes 13 s and the simulation 2 minutes. Both are in
``make checks`` (``check-shift-exceptions`` and ``scan-shift``). Not checked:
the hold exceptions in func mode, and the synthesis of run 14, whose hand-off
has not been built. The check does not prove that an endpoint is a true
crossing. It only proves that its data cannot reach a chain.
