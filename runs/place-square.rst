First placement on a square core
================================

The first placement (commit 0359777) used a square core of 2419.2 x 2419.2 um at 51.2% starting utilization, with the twelve SRAMs in their six columns, the bank registers fenced into the 60 um channels on the pin side of each column, and the keep-out in the south-west corner.

Timing at the slow corner with ideal clocks met inside the core (``clk_core`` +0.818 ns, limited by the SRAM read into the register beside the macro), but every ``det_*`` output missed by up to 1.98 ns:

::

   det_data[8]  output_delay  clk_det -> clk_det_out  slack -1982.2 ps
   wns max -1.978   tns max -25.713   worst slack min -0.728

The capture clock ``clk_det_out`` is generated on the ``det_clk`` port, and with ideal clocks it reaches the port with no delay, while the data pays the 4.5 ns of its 16 mA pad into 10 pF. After the clock tree the ``det_clk`` pad adds the same delay to the capture side, so the miss is not real. The next run times the forwarded clock with its measured pad latency before the tree.

The picture showed the logic crowded into the 990 um centre strip while a 390 um strip above the columns and the south-east quarter stayed empty, because the columns are 2029 um tall and the core was 2419 um. The next run keeps the area and gives the core the plan's height, 2162 um, with a wider centre strip.

Hold was -0.728 ns into the SRAM ``A_DIN`` pins, left to the hold repair after the clock tree.
