Clock trees and repair
======================

The clock-tree stage (``make cts``, commits eb92fec and the func constraint change after it) builds the trees of ``clk_core``, ``clk_det``, ``clk_vid`` and ``clk_spi`` at fanout 8, rebuilds the ``scan_en`` net as a balanced four-level tree, reads both modes' constraints again with the tree built, and repairs setup and hold at the slow and fast corners in both modes. The figures are the router's, with wires estimated from placement and no extraction.

Three things in the stage came from the first trees:

- The divider's registers of ``clk_det`` lay 2.84 ns behind those of ``clk_core``, because the divider hung at a leaf of the core tree. Its clock pin is moved up the tree (``moved by -2.477 ns``), which lines ``clk_det`` up with the core.
- The SRAMs must be clocked before their read-data registers, which have about 1 ns of read budget. The stage reads a copy of the SRAM view with a 0.7 ns clock tree path on ``A_CLK``, so every macro leads its earliest read register by 0.51 to 0.85 ns (``SRAMs clocked after their read registers: 0``). This cut the hold buffers from 2,128 to 913.
- With 3.2 ns of insertion delay, the func budgets of ``irq`` and the scan pins, counted from the ``clk`` pin, failed by up to 0.87 ns. The host samples ``irq`` asynchronously and the scan pins carry nothing in operation, so those budgets now count from the core clock's mean arrival at the registers.

The chains were restitched so that each ends on a register that keeps its reset value while the chip idles, because three ended on registers without reset and left ``scan_out`` unknown after reset (``make xcheck-netlist``).

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.466
     - 0.000
     - +0.122
   * - func, fast
     - +3.154
     - 0.000
     - +0.080
   * - shift, slow
     - +0.436
     - 0.000
     - +0.122
   * - shift, fast
     - +5.517
     - 0.000
     - +0.080

::

   func_slow    clk_core     latency  2.925 to  3.879 ns, median  3.206, spread of means  0.561, clock slew 0.083
   func_slow    clk_det      latency  2.763 to  3.490 ns, median  3.008, spread of means  0.361, clock slew 0.055
   func_slow    clk_vid      latency  2.226 to  2.777 ns, median  2.422, spread of means  0.247, clock slew 0.081
   func_slow    clk_spi      latency  1.278 to  2.143 ns, median  1.380, spread of means  0.638, clock slew 0.078
   shift_slow   clk_scan     latency  0.685 to  3.912 ns, median  3.205, spread of means  2.948, clock slew 0.145

Before the func constraint change the same stage gave func slow setup WNS -0.871 ns and TNS -3.376 ns, all on the ``scan_out`` and ``irq`` port paths, with register-to-register paths at +0.455 ns or better.

The stage adds about 3,800 clock buffers and 913 hold buffers, for 1.200 mm2 of cell area. The clock-tree netlist is proved equal to the RTL (``make equiv``, 19 s, exit 0). Not yet done: routing, extraction, sign-off timing, IR drop and the decks.
