include = ["signoff/tawny_mxe.limits.toml", "signoff/tawny_mxe.common.toml"]
design = "design.json"

# The hand-off is the database after the closure rounds; "-D handoff=final" judges the routed one before them.
[vars]
handoff = "eco"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$handoff/tawny_mxe.odb"
gds = "build/flow/$handoff/tawny_mxe.gds"
