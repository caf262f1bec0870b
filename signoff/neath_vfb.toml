include = ["signoff/neath_vfb.limits.toml", "signoff/neath_vfb.common.toml"]
design = "design.json"

# the routed stage's DEF, which the repairs on the routed chip read the extraction of
[vars]
layout = "6_final"

[files]
synth = "build/synth/neath_vfb.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/6_final.gds"

# release 1.4 adds spare cells and holds the scan outputs without giving back the power of release 1.3
# (runs/signoff-1.3.rst: 44.22 mW)
[[goal]]
figure = "power_mw"
max = 44.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
