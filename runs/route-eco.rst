Routing with the sign-off fixes, and the ECO stage
==================================================

Four runs rebuilt the chip from the floorplan (or from the routed database) with the fixes that run signoff-layout called for, and then repaired the routed database on sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - outcome
   * - A
     - 98b2d4c
     - scan-enable tree nets renamed, port pins on Metal5, divider lead capped, SRAM clock lead 1.0 ns, SRAM input buffers
     - routed with 0 violations; the ECO's global route overflowed (``GRT-0232``) until the SRAM input buffers joined the bank regions
   * - B
     - a26999e
     - ``irq`` and the func scan pins bounded as asynchronous pins
     - routed with 0 violations; the ECO's slew repair left the reset's recovery at -3.411 ns
   * - C
     - 8a9d4fb
     - ECO without slew repair, on the routed database of run B
     - sign-off's electrical check stopped on the bond pads' macro pin entry, and showed slow edges
   * - D
     - 832a5db
     - ECO as in C, with the buffers that drive slow edges upsized
     - the final database (run signoff-full)

Causes and fixes
----------------

The 854 ``scan_en`` tree nets without parasitics had the same names as the tree's buffers. In the parasitics file the name map then gives one name to an instance and to a net, and the timer reads a net's inner node as a pin of the instance:

::

   [WARNING STA-1652] .../slow_1p08V_125C.spef line 833147, pin _1453__tree_0_1146:18 not found.

The tree's nets now end in ``_out``, and sign-off's parasitics check passes.

The port pins were drawn on the bond pads' TopMetal2, above the signal layers. They are now drawn on the same 70 x 70 um square of the bond pad's Metal5.

The divider of ``clk_det`` had been tapped 2.1 ns ahead of the scan clock's mean. Its lead over the core clock's median is now capped at 0.8 ns, so the ``clk_det`` registers come about 1.8 to 2.3 ns after those of ``clk_core``.

Hold repair had put delay cells on SRAM inputs at the far end of long wires, which gave ``A_MEN`` of bank 1 a slew of 1.6 ns at the slow corner. A second slew repair after hold repair was tried first: it strung about 50 buffers on the reset net to the banks and left func setup at -0.876 ns after the tree, so that run was stopped there. The fix kept is twofold. The SRAMs are clocked 1.0 ns (was 0.7 ns) ahead of their registers, which covers their 0.85 ns input hold at the slow corner, and every SRAM input that a delay cell or a driver more than 150 um away feeds gets a buffer beside its pin. In run A the buffers were left outside the bank regions, so legalization put them up to 360 um from the pins, the next stage buffered every pin again (1,606 buffers in the ECO), and the ECO's global route stopped with 5,458 tracks over the capacity. The buffers now join the bank region nearest the pin.

In run B the ECO's ``repair_design`` rebuffered the reset net from the core reset synchronizer to bank 11 as a chain of about 30 buffers and left that recovery check at -3.411 ns, where it had been +0.413 ns before the ECO. Run C leaves slew repair out of the ECO. Run D adds a narrower step: the ECO reads the slow-corner slew violations of each mode and gives each buffer that drives one the next larger size (12 buffers). Most slow edges come from hold delay cells and registers that drive long wires in the bank channels, which this step does not change.

Figures of run D
----------------

Setup and hold slack in ns, worst over the mode's endpoints. Up to detailed routing they come from the flow's estimates and the router's extraction; the ECO rows on the left come from sign-off's extraction of the routed DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - clock trees
     - -0.960
     - +0.100
     - +0.412
     - +0.100
   * - global route, after repair
     - +0.846
     - +0.046
     - +0.452
     - +0.046
   * - detailed route, router's extraction
     - +0.799
     - +0.041
     - -2.572
     - +0.041
   * - before the ECO, sign-off's extraction
     - +0.413
     - +0.025
     - +0.452
     - +0.025
   * - after the ECO, router's extraction
     - +0.413
     - +0.051
     - +0.179
     - +0.051

The miss after the trees was the reset's recovery into the bank registers, which global route's repair met. The router's extraction still gives every pad net 1.62 pF, so its shift figures at the slow corner are not used. The ECO repaired with margins of 0.05 ns: it inserted 744 hold buffers and 34 SRAM input buffers, upsized 12 buffers and routed 1,745 nets again, with 0 violations.

Global routing ends with 1,220 tracks over the adjusted capacity and none over the real tracks; the tightest spot (109%) is at (2074, 1253) um. The routed wiring has 580,938 vias before the ECO. Cell area is 1.220 mm2 after the ECO and placed utilization 52%. The GDS gets 0.724 mm2 of Activ fill and 0.575 mm2 of GatPoly fill.

.. image:: route-eco.png
   :width: 600

The whole sign-off of run D has its own record, signoff-full.
