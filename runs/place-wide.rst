Placement on the wide core
==========================

Commit d325aa2 widened the core to 2667.84 x 2162.16 um (5558 sites by 572 rows, aspect 1.234). The standard cells with every register counted as a scan register take 1.111 mm2 and the SRAMs 1.801 mm2, over 5.608 mm2 of core outside the keep-out, which is 51.9% starting utilization. After placement, with repair buffers and tie cells, the floorplan check reads 53.2%.

Before the clock tree the flow now measures the forwarded clock's latency through the ``det_clk`` pad and applies it to ``clk_det_out`` as source latency (5.218 ns early, 5.809 ns late), because the router does not propagate a generated clock whose master is still ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - place-square
     - place-wide
   * - WNS (ns)
     - -1.978
     - +0.744
   * - TNS (ns)
     - -25.713
     - 0.000
   * - worst ``det_*`` slack (ns)
     - -1.978
     - +3.252
   * - worst ``clk_core`` slack (ns)
     - +0.818
     - +0.744
   * - hold WNS (ns)
     - -0.728
     - -0.706

::

   max_delay/setup group clk_core
   u_core.u_engine.u_sequencer.grid_error$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.842    7.098    0.744 (MET)
   max_delay/setup group clk_det_out
   det_data[9] (output)                   17.416   14.164    3.252 (MET)

The worst path is the grid error flag in the sequencer. The farthest bank (``e0``) has +4.80 ns from its read-data register to the age register at the centre and +6.45 ns from the sequencer to its address register. The SRAM read into its register has about 1.1 ns, as the plan's budget expects.

Stacking the four lanes north to south in the order of their reduction, with one placement region each, took WNS to -0.645 ns, because the age bus then spans four bands (``u_sequencer.lane_offset`` to ``g_lane[1].lane_input``). Without regions the placer puts the lanes two by two around the crossbar, so the regions were left out.

The four scan chains hold 2608, 2608, 2608 and 2605 registers. The placed, stitched netlist is proved equal to the RTL (``make equiv``, 22 s, exit 0, scan_en held at 0). The early sign-off run on the placed DEF passes lock, sdc, constrained and exceptions.

.. image:: place-wide.png
   :width: 600

Not yet done at this stage: clock trees, hold repair (-0.706 ns into ``A_DIN``), routing, IR drop and the decks.
