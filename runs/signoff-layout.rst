Sign-off of the layout checks on the routed chip
================================================

The layout and timing checks of the sign-off command were run on the routed database of run route (``build/pnr/6_final.def``, commit 8c93a8e with the func constraint on ``scan_in`` of the next commit), with its own extraction at the slow, typical and fast corners in both modes:

::

   signoff run signoff/neath_vfb.toml -j 8 --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna

Function, logic, power, IR drop and the decks were not part of this run. The configuration then still gave the ``irq`` and func scan ports ``against = "mean"``, which the lock check refuses in a file that is not locked, so it was removed afterwards; the slack figures do not depend on it, but the sdc check of those ports has not run since.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or failing items
   * - slack
     - pass, 39 of 39
     - setup slack +0.640 ns, hold slack +0.006 ns over both modes and all corners
   * - corners, sdc, constrained, exceptions
     - pass
     - 64,700 endpoints timed, 13 exceptions
   * - placement, macros, grid, antenna
     - pass
     - cell area 1.2195 mm2, core 5.7683 mm2, die 10.03 mm2
   * - routing
     - fail, 5 of 6
     - ``top_layer``: 49 port pins on the bond pads' TopMetal2
   * - clocks
     - fail, 17 of 19
     - ``port_skew/shift``: the ``clk_det`` divider 2.146 ns before the mean (at most 1.2)
   * - electrical
     - fail, 7 of 19
     - bond pad pins up to 2.873 ns of slew (1.5 allowed); SRAM ``A_MEN`` 0.934 ns at typical (0.476 allowed); ``u_pad_spi_miso/pad`` 10.25 pF (10 pF)
   * - parasitics
     - fail, 0 of 3
     - 854 of 68,254 nets, all in the ``scan_en`` buffer tree, with no or partial parasitics

::

   PASS  slack        39 of 39 items passed, 459 s
   FAIL  clocks       17 of 19 items passed, 612 s
           fail port_skew/shift/slow_1p08V_125C/clk_scan: 2.1458 ns (at most 1.2), u_core.det_divider$_DFF_PN0_/CLK at 0.623, mean 2.769
   FAIL  routing      5 of 6 items passed, 877 s
           fail top_layer: 49 nets above Metal5: clk on TopMetal2 at 1714.000 2820.000 um, det_clk on TopMetal2 at 3323.000 1701.000 um, ...
   figures: ... setup_slack_ns=0.63997 hold_slack_ns=0.006414 ...

The slack check, with sign-off's own extraction, meets setup and hold in both modes at every corner. The router's extraction had given -4.1 ns at the slow corner (run route), which came from its 1.62 pF on every pad net and from the ``scan_in`` bound that the constraints have since widened. Hold keeps only 6 ps, so an ECO should give the fast corner more margin.

The failures and their fixes, each listed in ``signoff/pending``:

- The bond pads' pins carry the board's side of each signal, so their slew is set by the 10 pF load or the board's driver. They are now listed as macro pins with that reason.
- The SRAMs' enable and address pins are driven by single-drive registers in the bank channels, and repair sized them against the slow corner's limit only. Sizing them at every corner is an ECO.
- The 16 mA three-state pad of ``spi_miso`` ends its tables at 10 pF, which the board's load plus the bond pad reaches. A stronger three-state pad is the fix, an RTL change of the pad ring.
- The divider of ``clk_det`` hangs high in the core tree to line ``clk_det`` up with ``clk_core`` in func, which puts it 2.1 ns early in shift mode. It needs a position that serves both modes.
- The port pins are drawn on the bond pads' TopMetal2. They must be pinned on the pads' own pins below TopMetal1.
- The parasitics of the ``scan_en`` tree are missing from sign-off's extraction although the router's check finds the nets routed. The cause is not yet found.
