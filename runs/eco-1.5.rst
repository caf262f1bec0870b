Change in metal alone of release 1.5
====================================

Release 1.5 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 (queue full) and reads ``REVISION`` as ``0x0115``, in the metal and via layers of release 1.4's final layout alone (NEATH-VFB interface, section Registers). The stage ``make eco-layout`` (``flow/eco_metal.tcl``) was developed on a copy of the build of run signoff-1.4 (commit 2b02bdf), whose DEF and GDS were made again byte for byte from their database (``93b804b0...`` and ``df7252ff...``). Four trials were run, each judged by sign-off on the ECO configuration (``signoff run signoff/neath_vfb_eco.toml --only ...``) and the layer-by-layer XOR of the two chip GDS files.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - 1
     - cones mapped onto the spare kinds, clusters 73 and 80, each new register in the shortest chain after its nearest register (release 1.2's rule)
     - frozen 7 of 7 (0 cells added, removed, resized or moved, 72 nets rerouted), equiv 6 of 6, routing, antenna and placement pass, electrical open on the two tool rows alone; hold +0.033 ns, from the new status register 678 um along chain 0 to a grid table register
   * - 2
     - each new register in the chain of its nearest register (design review, row Q4)
     - hold -0.103 ns at the fast corner on the router's extraction, into the grid table register 11.8 um from the new status register
   * - 3
     - a place in a chain taken only where shift hold keeps 0.10 ns, a new register drawn to its unit's registers
     - 22 checks pass, electrical open on the two tool rows alone; DRC 3 of 3, LVS 24 of 24; power 43.039 mW, setup +0.458 ns, hold +0.098 ns, 66 nets rerouted
   * - 4
     - the revision bit's net moves with its wire
     - the router mends only the end of that net beside the two tie cells, where trial 3 routed it again from end to end

Mapping onto the spares
-----------------------

Synthesis of the patched RTL changes three register inputs against release 1.4's final netlist, those of ``irq``, ``spi_read_data[5]`` and ``spi_read_data[0]``, and adds ``irq_status[5]`` and ``irq_enable[5]``. The cone of ``spi_read_data[0]`` held 12 gates of the ``REVISION`` read multiplexer, because the new netlist reads bit 0 from the high tie cell. ``scripts/eco_cones.py`` now moves the changing revision bit to its other tie cell in the old netlist before it compares, as the stage rewires it, and that register input no longer changes. The other cones hold 14 gates, of which a ``nand2b`` and an ``a21o`` have no kind in the spare mix. The script writes them as an inverter and a ``nand2``, and as an ``a21oi`` and an inverter, and checks each form against the gate's Liberty function on every input value, so 16 spare gates and 2 spare registers are placed.

::

   register inputs changed: 2
     u_core.u_regs.irq$_DFF_PN0_ D ['net', 'eco_u_core_u_regs__1045_Y']
     u_core.u_regs.spi_read_data\[5\]$_DFF_PN0_ D ['net', 'eco_u_core_u_regs__1716_Y']
   registers added: 2
   loads of u_core.u_regs.u_revision.g_bit[0].u_low move to u_core.u_regs.u_revision.g_bit[0].u_high
   gates in the cones: 14, cells placed: 16

The cells need two ``nand4`` and three inverters, and a cluster holds one ``nand4`` and two inverters, so no single cluster serves and the stage takes the pair with the least distance from the cells' targets. That is clusters 73 and 80 on each trial. Cluster 73 lies in the registers unit's region and cluster 80 about 320 um in x plus y to its south-east.

Trial 1
-------

Every frozen figure is within the targets, and equivalence holds with the spare registers under their own names:

::

   PASS  equiv        6 of 6 items passed, 80 s
   PASS  frozen       7 of 7 items passed, 139 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=72

``make eco-xor`` found 12 layers with differences, all of them Metal2 to Metal5, Via1 to Via4 and the metal fill on Metal2 to Metal5. Metal1, TopMetal1, TopMetal2, their vias and fill, and every front-end layer are equal. The same files compared with Metal5 left out of the allowed layers fail (``layers that differ outside ...: Metal5.drawing, Metal5.filler``), which shows the check failing on a bad input.

The design review's row Q2 expected the event of the detection queue, formed by the stage from ``record_valid``, ``record_ready``'s inputs and the queue's full term, to load those nets with long wires and break the slew limit. The stage put the two gates that form it in cluster 80, 170 um and 780 um from the nearest cells on the nets that they tap. Sign-off's electrical check found no pin over its limit but the 25 bond pads of the tool rows, and setup held +0.904 ns in func at the slow corner (1.4: +0.936 ns).

Hold fell from +0.098 to +0.033 ns, on the scan path from the new status register (``spare_80_sdfrbp_1_1``) into ``g_entry[107].value[6]``. The rule of release 1.2 put the register in chain 0, the shortest, between two registers of grid entry 107.

Trial 2
-------

Taking the chain of the nearest register (row Q4) put the status register before a grid table register 11.8 um away, and the stage's report on the router's extraction gave:

::

   func_fast    hold slack through the touched pins  -0.103 at u_core.u_engine.u_grid_table.g_entry[52].value[15]$_DFF_P_/SCD

The new register takes its clock from the nearest free load of an ungated core leaf, which arrives early, and the grid table's registers sit behind their entries' clock gates, so every successor near cluster 80 is clocked later by more than the register's clock-to-output delay.

Trial 3
-------

The stage now tries the places of a chain in order of distance, skips those whose successor is clocked more than 0.10 ns after the new register, and keeps the first at which the shift paths into the register and out of it hold 0.10 ns at the fast corner on placement estimates. Around cluster 80 all 40 nearest places failed, from -0.133 to +0.006 ns, and with the clock filter the first place that held lay 523 um away, before the detection clock divider. A new register also takes its unit's registers as an anchor of its target, since it stands among them in the floorplan. Both registers then went to cluster 73 and into chain 2, after ``grid_count[1]`` (22.5 um, +0.199 ns) and after ``irq_status[0]``. The chains hold 2,608, 2,608, 2,610 and 2,607 registers.

The whole configuration but the simulations passed:

::

   PASS  frozen       7 of 7 items passed, 289 s
   PASS  rtl          6 of 6 items passed, 421 s
   PASS  power        5 of 5 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  lvs          24 of 24 items passed, 2363 s
   figures: power_mw=43.039 setup_slack_ns=0.45783 hold_slack_ns=0.097791
   SIGNOFF PARTIAL neath_vfb_eco (not signed off): 22 passed; open: electrical

Trial 4
-------

In trial 3 the stage moved the read multiplexer's pin from the low tie cell's net to the high cell's, and the router drew the high cell's net again from end to end on Metal2 to Metal5. The stage now moves the bit's net to the high cell's output with its wire, destroys the high cell's own empty net, and keeps the wire from being destroyed. The router then shortened the Metal2 drop over the low cell, added a Metal2 jog of 1.92 um and a Via1 onto the high cell's pin, and left the rest of the net as it was:

::

   release 1.4:  NEW Metal2 ( 1709760 2383920 ) ( * 2391900 )            NEW Metal1 ( 1709760 2391900 ) Via1_XY
   trial 4:      NEW Metal2 ( 1709760 2383920 ) ( * 2390220 )
                 NEW Metal2 ( 1707840 2390220 ) ( 1709760 * )            NEW Metal1 ( 1707840 2390220 ) Via1_YY

The plan's section Revision cells expected Metal1 and Via1 alone. The wire of release 1.4 lands on the low cell's pin from Metal2 directly above the cell, so the move needs Metal2 as well.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-1.4)
     - trial 3
   * - cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0
   * - nets rerouted
     - \-
     - 66
   * - spare cells used
     - 0
     - 18 in clusters 73 and 80
   * - setup, func slow
     - +0.936 ns
     - +0.908 ns
   * - setup, all
     - +0.458 ns
     - +0.458 ns
   * - hold, all
     - +0.098 ns
     - +0.098 ns
   * - power
     - 43.033 mW
     - 43.039 mW
   * - DRC, LVS
     - pass, 24 of 24
     - pass, 24 of 24

.. image:: eco-1.5.png
   :width: 480

The picture (``flow/picture_eco.tcl``, the script of ``make eco-picture``, on the second build of 3185be4) shows the changed area, 1592.48 to 1859.68 um by 2080.58 to 2326.90 um in die coordinates, with the 18 spare cells taken into use in green: cluster 73 in the registers unit's region at the top left, lighter than the engine's rows below, and cluster 80 at the bottom right.

Not checked on the trials: the bench and gate-level simulations, which needed the patched bench (they run in run signoff-1.5), and the release targets on the ECO's layout.
