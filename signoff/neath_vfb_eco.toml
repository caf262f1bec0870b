include = ["signoff/neath_vfb.limits.toml", "signoff/neath_vfb.common.toml"]
name = "neath_vfb_eco"
design = "build/eco/src/design.json"

# release 1.5: the queue-full interrupt and REVISION 0x0115, in metal and via layers alone on the final layout of
# release 1.4 (release 1.2 was a functional ECO on release 1.1, made the same way with new cells)
[files]
synth = "build/eco/synth/neath_vfb.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

[frozen]
start = "build/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.5 reuses the base layers of release 1.4; its cells come from the spare clusters and the revision's tie cells, rewired below TopMetal1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "power_mw"
max = 43.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
