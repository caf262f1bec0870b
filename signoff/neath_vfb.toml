include = ["signoff/neath_vfb.limits.toml", "signoff/neath_vfb.common.toml"]
design = "design.json"

# the routed stage's DEF, which the repairs on the routed chip read the extraction of
[vars]
layout = "6_final"

[files]
synth = "build/synth/neath_vfb.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/6_final.gds"
