include = ["signoff/tawny_mxe.limits.toml", "signoff/tawny_mxe.common.toml"]
design = "build/eco1/design.json"

# Functional ECO 1 on release 1.1: the patched RTL and bench, its synthesis, and the edited hand-off.
[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/handoff/tawny_mxe.odb"
gds = "build/eco1/handoff/tawny_mxe.gds"

[frozen]
start = "build/flow/eco/tawny_mxe.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
# The change adds one tie cell in the place of two fillers, which the check does not count, and moves no cell. It
# needs two nets routed again: the pulse's net, which loses two loads, and the tie cell's net. The router's first
# pass over the released database also flags spots away from the edit and reroutes their nets, as in release 1.1's
# own ECO rounds: 23 more nets in the trial on run 30's hand-off at 8 threads (run 32), so the bound allows 30.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
