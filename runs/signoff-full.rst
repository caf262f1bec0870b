Whole sign-off of the routed chip
=================================

The whole sign-off command ran on the final database and GDS of run route-eco D, at commit 832a5db, in modes func and shift at the slow, typical and fast corners, with power and IR drop at the typical corner from the bench's workload:

::

   signoff run signoff/neath_vfb.toml -j 8 --record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or failing items
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass
     - bench 16 of 16 runs, 128 cycles a pass; coverage 3 of 3 items; mutants 2 of 2 items; gatesim 22 of 22 (the bench on the synthesized and final netlists from three random starts and from all ones)
   * - equiv, rtl, structure, crossings
     - pass
     - 6, 6, 6 and 9 items
   * - placement, macros, grid, antenna, routing, parasitics
     - pass
     - routing 6 of 6 (port pins on Metal5, 0 router markers), every loaded net with parasitics
   * - slack, corners, clocks, sdc, constrained, exceptions
     - pass
     - setup slack +0.468 ns (func) and +0.373 ns (shift) at the slow corner, hold slack +0.048 ns at the fast corner
   * - power, ir
     - pass
     - 64.66 mW at the workload; static drop 0.54% on ``vdd`` (6.45 mV) and 0.41% on ``vss`` (4.87 mV)
   * - electrical
     - open, 9 of 19 items
     - slow corner: 113 core pins over 1.5 ns (worst 2.13 ns) and the 25 bond pads' pins at up to 2.87 ns; typical corner: the bond pads' pins alone (1.87 ns); ``u_pad_spi_miso/pad`` at 10.25 pF against 10 pF, and ``hold22055/X`` at 314 fF against 300 fF at the slow corner
   * - lvs
     - pass, 25 of 25
     - every pin and port on its net; the SRAMs, pads, bond pads and I/O fillers compared as black boxes
   * - drc
     - fail, 3 of 12
     - well rules at the SRAM edges (NBL.d 1,204, NW.b 330, NW.b1 746 markers); local density under 25% in 800 um windows (AFil.g2 1 window, M1Fil.h to M5Fil.h 5 to 19 windows each); 0 front-end and 0 back-end markers otherwise, besides the 877 Pad.fR markers where the kit's bond pad meets its I/O cell, which sign-off notes and does not count

::

   FAIL  drc          3 of 12 items passed, 5478 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 800.00)
           fail rule/M5Fil.h: 19 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 2000.00) ...
           fail rule/NBL.d: 1204 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (2856.01, 2018.52) ...
           fail rule/NW.b1: 742 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2595.61, 2018.52) ...
   OPEN  electrical   9 of 19 items passed, 598 s
   PASS  lvs          25 of 25 items passed, 4672 s
   figures: synth_cells=51973 die_area_um2=1.003e+07 core_area_um2=5.7683e+06 cell_area_um2=1.22e+06 power_mw=64.663 setup_slack_ns=0.37331 hold_slack_ns=0.047525
   SIGNOFF FAIL neath_vfb (not signed off): 27 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

After this run, commit cc51a0d gave ``scan_in`` a func input delay beside its bound of one core period, because the flow's own constraint check after placement counted the chain heads' scan inputs as unconstrained; the early sign-off run on the placed DEF passes ``sdc``, ``constrained`` and ``exceptions`` with it (``make ci``). The routed chip was not rebuilt for it.

The run took 92 minutes, 60 of them in the density deck. Its verdict is FAIL on the decks. The well markers lie along the pin-side edges of the twelve SRAMs (x = 572, 833, 1094, 2334, 2596 and 2856 um), where the rows stop one site (0.48 um) from the macro, so the cells' NWells come within 2.2 um of the macros' nBuLay and NWell. A halo of at least 2.2 um around each macro in the floorplan is the fix, and needs a new layout. The Activ window at (800, 800) um holds most of the empty keep-out. The metal windows lie mostly over the engine strip; their cause has not been analysed window by window. Each of these stands in ``signoff/pending`` since this run, with its figure.

The electrical items stand in ``signoff/pending`` with these figures. The slow edges inside the core lie on tie-high nets to the reset pins of unreset bank registers, on the ``scan_en`` tree and on nets that hold delay cells and registers drive along the bank channels. The bond pads' pins are the board's side of each signal, on the same node as the pads' own pins, which are listed as macro pins and held to their tables' range; the check does not accept a cover cell's pin in that list, so that row is a tool row. No three-state pad of the kit is characterized past 10 pF, and the timer adds the pad pin's own 0.25 pF to the board's 10 pF.

The own checks on the final netlist and this run's files all pass: bank latency of 5 cycles for every bank on RTL and on the final netlist, the four-state reset simulation (222 samples, no control output unknown), the scan shift through all four chains (10,429 registers), and the DC current density of the grid (``make dc-current``: 1,384,638 segments and vias within the technology LEF's limits, worst 3.84 of 15 mA/um on TopMetal1 and 0.26 of 1 mA/um on Metal1).

Earlier runs
------------

Two earlier whole runs were stopped before their decks ended, once their other checks had shown what to change. The first ran on the GDS of run route-eco A, the second on that of run C.

.. list-table::
   :header-rows: 1

   * - run
     - failing checks
     - cause and change
   * - 1, layout A
     - ``sdc``: ``irq`` and the func scan ports at -2.993 and 4.993 ns against the pin; ``gatesim``: 6 of 22 (``registers``, ``reset_engine`` and ``reset_ingest`` on both netlists); ``clocks`` and ``routing``: pending rows with nothing left to fail
     - The configuration may not time pad ports against the mean clock arrival, so ``irq`` and the func scan pins are bounded as asynchronous pins (a26999e). The bench read grid entries that it had never written, which the interface leaves unreset, and expected 0 (246c67c). The port skew and top-layer rows were removed.
   * - 2, layout C
     - ``electrical`` stopped: ``IO_BOND_u_pad_*/pad matches no macro or pad pin``
     - The bond pads are cover cells, so their pins cannot be listed as macro pins; the entry was removed (832a5db). Every other check that finished passed, ``gatesim`` included (all 47 runs of the bench on both netlists).

::

   FAIL  sdc          22 of 24 items passed, 879 s
           fail input_delay/func: scan_in[0], scan_in[3]: [4.993, 4.993] ns against the pin edge at slow_1p08V_125C (min at most 2, max at least 2)
   FAIL  gatesim      16 of 22 items passed, 1229 s
           fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL at 25769.880 ns: GRID_DATA reads 0x3421, expected 0x0000
   ERROR electrical   0 of 1 items passed, 873 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

The decks of run 2 were stopped because the flow was writing a new GDS under them. The extra DRC rules, which a release run of over 10,000 cells leaves out as well, took over an hour in run 1 and are left out since (``[decks] extra_rules = false``).
