Routing, GDS, seal ring and fill
================================

The routing stages (commit 8c93a8e) take the clock-tree database through global routing with repair, antenna repair and fill cells, detailed routing of the core and the pad ring, extraction and timing at both corners in both modes, and the final database. The GDS is merged with KLayout from the DEF and the views of the cells, pads, bond pads and SRAMs, and gets the kit's seal ring and a metal fill. The die is 3428.16 x 2925.72 um.

Three runs decided the routing settings.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed route
     - antenna nets
   * - 1
     - TopMetal1 straps at an offset of 25 um
     - 427 violations left after 5 rounds
     - 5
   * - 2
     - TopMetal1 strap offset 34 um
     - 0 violations
     - 3 (``vid_data[0]``, ``vid_sos``, ``vid_valid``)
   * - 3
     - an antenna diode beside every gate that an input pad drives
     - 0 violations
     - 0

In run 1 a VSS strap centred at x = 2855.16 um sat on the pin edge of banks 10 and 11 (x = 2856.48 um), and its via stacks hemmed in the SRAM pins:

::

   [WARNING DRT-9910] 427 violations are left after 5 rounds; this layout does not close.

With an offset of 34 um every TopMetal1 strap centre lies at least 7 um from the six pin edges. In run 2 three video inputs ran about 500 um of Metal5 from their pads to their gates, and the pad's LEF gives its output no diffusion area, so the router's own repair gave up (``GRT-0243``). Run 3 places a diode beside each such gate before global routing.

Global routing of run 3 ends with 3,595 tracks over the adjusted capacity on 2,546 gcell edges and none over the real tracks (``GRT-9010``); the tightest spot, at 107%, is the keep-out's north-east corner under bank 3. The wiring is 7.30 m long with 585,570 vias, with nothing above Metal5.

.. list-table::
   :header-rows: 1

   * - stage, scene
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - clock tree, func slow / fast
     - +0.766 / +3.128
     - 0 / 0
     - +0.112 / +0.081
   * - global route, func slow / fast
     - +0.650 / +3.108
     - 0 / 0
     - +0.109 / +0.011
   * - extracted, func slow / fast
     - -4.104 / +2.088
     - -8.070 / 0
     - +0.036 / +0.024
   * - extracted, shift slow / fast
     - -2.473 / +4.589
     - -41.796 / 0
     - +0.035 / +0.024

The func misses after extraction were two paths from ``scan_in`` to the scan inputs of video and SPI registers at the heads of chains, whose bound counted from zero while their input delay counted from the mean core clock arrival. ``scan_in`` carries nothing in operation, and the constraints now bound those paths by two core periods. The shift misses are on the ``det_*``, ``det_clk`` and ``spi_miso`` outputs. The router's extraction gives every pad net 1.62 pF, which makes the ``clk`` pad's output slew 2.35 ns instead of 0.31 ns and brings the clock to the detection registers 2.8 ns late; sign-off's own extraction is the judge of these paths.

The routed netlist is proved equal to the RTL (``make equiv`` on ``5_route``, 25 s, exit 0). The placed cell area is about 1.22 mm2 and the utilization 52.5%.

.. image:: route.png
   :width: 600

Not run on this GDS: DRC, LVS and the density rules. The fill covers the metals only, so the Activ and GatPoly density rules are expected to fail. No ECO stage has run, and hold at the fast corner keeps only 0.024 ns.
