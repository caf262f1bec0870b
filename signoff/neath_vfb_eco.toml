include = ["signoff/neath_vfb.limits.toml", "signoff/neath_vfb.common.toml"]
name = "neath_vfb_eco"
design = "build/eco/src/design.json"

# release 1.2: the interrupt on records, as a functional ECO on the final layout of release 1.1
[files]
synth = "build/eco/synth/neath_vfb.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the two new registers are new sinks of the core clock tree, and the gates are those of the old cones of irq
# and spi_read_data[4] that the new cones leave without loads, as the ECO's change report lists them
except = [
    "u_core.u_regs.irq_enable*4*",
    "u_core.u_regs.irq_status*4*",
    "u_core.u_regs._1264_",
    "u_core.u_regs._1906_",
    "u_core.u_regs._1905_",
    "u_core.u_regs._1904_",
    "u_core.u_regs._1860_",
    "u_core.u_regs._1601_",
    "u_core.u_regs._1411_",
]
reason = "release 1.2 adds bit 4 of IRQ_STATUS and IRQ_ENABLE; the ECO places its cells in fill and clocks them from existing leaves"
