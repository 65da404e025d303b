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
except = ["FILLER_395_1636", "FILLER_395_1638"]
reason = "the comparator's two clear gates read a tie cell in place of the lost-slot pulse, and the tie cell takes the place of these two filler cells"

# ECO TARGETS
# One tie cell, two fillers out, no other cell moved, and two nets routed again: the pulse's net, which loses
# two loads, and the tie cell's net.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
