Scan-out gate survivor on the final netlist of release 1.4
==========================================================

The sign-off mutant check on the release 1.4 RTL leaves ``test_mode`` stuck at 1 at pin ``A`` of the scan-out gate of chain 0 as a survivor, because the RTL ties every chain end to 0 and only the layout stitches the chains (the testbench README, section on survivors). The fault was run on the stitched netlist.

In the final netlist of release 1.4 (run signoff-1.4, commit 2b02bdf) the gate is ``u_core.u_scan_hold.g_chain[0].u_gate``, an ``sg13g2_and2_1``. Its pin ``A`` is on ``net22950``, which the ``test_mode`` pad drives through a buffer tree and two inverters, so it carries ``test_mode`` itself. Pin ``B`` carries bit 0 of the video FIFO's synchronized write pointer (``u_core.u_async_fifo.u_write_pointer_sync.stage2[0]``), the last register of chain 0. ``scripts/stuck_pin.py`` wrote a copy with ``.A(1'b1)``, and a diff showed that connection as the only change. The script refused a missing instance, a missing pin and a module name, each with exit status 1 and no output.

The copy took the place of the synthesized netlist in a scratch copy of the sign-off configuration, and ``signoff run ... --only gatesim -j 4`` ran the bench on it beside the final netlist that the check writes from the routed DEF. That netlist holds the same logic cells with the same connections as the unmodified copy, and differs only in the supply pads and the bond pad covers. The check took 1,711 s.

.. list-table::
   :header-rows: 1

   * - run
     - final netlist
     - pin ``A`` tied high, first ``scan_out[0]`` at 1
   * - ``workload``
     - passes
     - 110606.885 ns
   * - ``registers``
     - passes
     - 422924.629 ns
   * - ``edges``
     - passes
     - 133529.055 ns
   * - ``short_lines``
     - passes
     - 18257.233 ns
   * - ``stalls``
     - passes
     - 113174.507 ns
   * - ``settings``
     - passes
     - 62474.565 ns
   * - ``overload``
     - passes
     - 36450.911 ns
   * - ``reset_engine``
     - passes
     - 35103.545 ns
   * - ``reset_ingest``
     - passes
     - 35154.389 ns
   * - ``reset_detect``
     - passes
     - 35078.123 ns
   * - ``reset_chip``
     - passes
     - 35128.967 ns
   * - ``irq_record``
     - passes
     - 110556.041 ns

Every run fails on the faulty copy from all four starts that the check uses (seeds 1, 2, 3 and all ones), and every run passes on the final netlist from the same starts. From all ones and the first two seeds a run fails at the first change of the pointer bit after reset. With seed 3 every run fails at 0 ns on the register's start value:

::

   BENCH FAIL at 110606.886 ns: scan_out[0] is 1 at 110606.885 ns, after a change of scan_out, while test_mode is 0
   scan_out[0] is 1 at 0.000 ns, at a falling edge of clk, while test_mode is 0
   SIGNOFF FAIL stuck_a0: gatesim 12 of 24 items passed

The survivor is therefore killed on the stitched netlist by the ``scan_out`` monitor. The unmodified copy was not run in the synthesized netlist's place, and no run used four-state simulation.
