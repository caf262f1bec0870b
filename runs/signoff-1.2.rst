Whole sign-off of release 1.2
=============================

``make signoff`` ran on a fresh clone of commit 9921099 with an empty ``build/``, at eight threads:

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt release 1.1 from synthesis to its filled GDS, applied the patches of ``eco/`` to a copy, synthesized the copy, ran the functional ECO (``flow/eco_functional.tcl``) on the 1.1 final database and wrote the ECO's GDS through the same rules, then ran the floorplan check, the own simulations on the ECO's netlist, the sign-off command on ``signoff/neath_vfb_eco.toml``, and the DC current check, board timing, bank paths, hold cell count and power breakdown of the ECO's layout. The whole target took 45 minutes, 7 of them to the ECO's GDS and 37 in the sign-off command. The release bars ran on this build right after it (run record release-1.2).

A first whole run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6919176 on an earlier machine of the same kind, took 86 minutes and gave the same verdict, the same figures and the same four files below; it wrote the ECO configuration's rows of ``runs/signoff.csv``, and this run wrote them again unchanged. The commits from 6919176 to 9921099 add ``make eco-paths`` and records, none of which the build reads. ``make eco-paths`` ran on the build of that first run, and ``make eco-picture`` on a development build whose ECO DEF is byte for byte this run's.

.. image:: eco-1.2.png
   :width: 480

Release 1.1 rebuilt
-------------------

The 1.1 final DEF and GDS of this build are byte for byte those of run signoff-1.1: sha256 b4308097... for ``build/pnr/6_final.def`` and 9bd204f7... for ``build/pnr/6_final.gds``. The ECO's DEF (a061819f...) and GDS (9964d33b...) are byte for byte those of the first run. A second clone of commit 6919176 on the earlier machine built ``make final eco-final`` on its own and gave the same four files, so three full builds from a clean checkout, on two machines, agree.

Verdict
-------

::

   OPEN  electrical   15 of 19 items passed, 114 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst IO_BOND_u_pad_irq/pad 2.812 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 2.812 ns (at most 1.5) [open: tool: ...]
           fail slew/func/typ_1p20V_25C: 25 pins over; worst IO_BOND_u_pad_irq/pad 1.835 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 1.834 ns (at most 1.5) [open: tool: ...]
   PASS  slack        39 of 39 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 217 s
   PASS  frozen       7 of 7 items passed, 261 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  lvs          24 of 24 items passed, 2194 s
   figures: bench_line_cycles=128 synth_cells=52080 ... cell_area_um2=1.2041e+06 wire_length_um=6.2386e+06 power_mw=66.343 period_ns=8.474 setup_slack_ns=0.34408 hold_slack_ns=0.026296 ...
   SIGNOFF OPEN neath_vfb_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The frozen check's figures in ``report.json``: ``cells_added`` 14, ``cells_removed`` 7, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 56.

Every check passes but electrical, which stays open on the two tool rows of ``signoff/pending`` alone, the bond pads' pins on the board's 10 pF node, exactly as in release 1.1. The record check wrote the run's figures rather than compare them, as ``--record`` does; they equal the rows that the first run wrote, and the release run compares them (run record release-1.2). The tool rows were tried again on this build, with the bond pads' pins ``IO_BOND_u_pad_*/pad`` listed under ``[[timing.macro_pin]]`` in a scratch configuration outside the repository, and the electrical check again refused them (``IO_BOND_u_pad_det_clk/pad matches no macro or pad pin``, sign-off 1.6d). The bench check ran the twelve runs of the patched bench (17 of 17 items), and mutants, coverage, gate-level simulation, equiv and rtl ran on the patched RTL. The own checks passed on the ECO's netlist: latency 5 cycles for every bank on RTL and netlist, the four-state reset in 222 samples on RTL and netlist, and the scan shift through 4 chains of 10,431 registers. ``make dc-current`` passed on 1,426,308 segments and vias.

The ECO's targets
-----------------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - result
   * - start cells moved or resized
     - none
     - none moved, none resized (frozen check); 7 gates of the old cones removed, named under ``frozen.except``
   * - cells added
     - at most 150
     - 14 logic cells (frozen check); the ECO also put in 40 fill cells and took out 31 beside them, which the check does not count
   * - nets rerouted
     - at most 700
     - 56 (frozen check); the ECO destroyed the wires of 44, and the router moved 12 neighbours
   * - setup and hold
     - positive in ``func`` and ``shift`` at every corner
     - setup +0.344 ns and hold +0.026 ns over both modes and all three corners
   * - everything else
     - as 1.1
     - DRC and LVS clean, density, IR drop, DC current, latency, four-state reset, scan shift through all four chains, floorplan check and die-area goal pass

The ECO's change report lists 2 register inputs changed (``irq`` and ``spi_read_data[4]``), 2 registers added and 12 gates copied. The two new registers joined chain 3, the shortest (2605 registers), after ``u_core.u_engine.u_sequencer.pass_elapsed[0]``, which leaves the chains at 2608, 2608, 2608 and 2607. The nearest member of chain 3 stands about 300 um east of the new registers, so the chain gains about 600 um of wire.

Placement of the new cells
--------------------------

Each cell's target is the mean of the drivers of the nets that it takes from the layout and of the new cells that it shares a net with, found by relaxation. The ECO then takes the nearest run of fill cells inside the fence ``control``, where its unit's registers stand. Coordinates are in um on the die.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - placed at
     - what pulls it there
   * - ``irq_enable[4]`` (``sdfrbpq_1``)
     - new enable bit
     - 1721.28, 2275.56
     - its write data and ``IRQ_ENABLE`` decode, and its loads in the ``irq`` and read cones; 9 um from its target
   * - ``irq_status[4]`` (``sdfrbpq_1``)
     - new status bit
     - 1786.08, 2256.66
     - between its loads and its next-state gate; its target at 2220.31 lies below the fence, so it stands on the fence's lowest free row, 36 um off
   * - ``eco_u_core_u_regs__1889`` (``a21o_1``)
     - next state of ``irq_status[4]``
     - 1848.48, 2245.32
     - the record event from the detection port, which comes from the south-east; its target at 2175.45 lies outside the fence, so it stands on the fence's lowest row, 70 um off
   * - ``__1639`` (``nand2_1``)
     - write of 1 to bit 4
     - 1781.76, 2279.34
     - the ``IRQ_STATUS`` write decode and write data bit 4
   * - ``__1630``, ``__1631`` (``a22oi_1``, ``inv_1``)
     - next state of ``irq_enable[4]``
     - 1716.48, 2298.24 and 1723.20, 2286.90
     - the ``IRQ_ENABLE`` write decode and write data bit 4, beside the new register
   * - ``__1146``, ``__1269`` (``nand2_1``, ``nand3_1``)
     - next state of ``irq``
     - 1745.28, 2256.66 and 1666.56, 2305.80
     - the new bit's AND beside the new registers; the three-input gate between the old partial terms at ``irq_status[0]`` to ``[3]`` (x from 1550 um) and ``irq`` at 1907 um
   * - ``__1524``, ``__1850``, ``__1851``, ``__1977``, ``__1978``, ``__1056``
     - read data bit 4
     - x from 1611.84 to 1754.40, y from 2264.22 to 2302.02
     - the read multiplexer of bit 4 between the registers it selects and ``spi_read_data[4]`` at 1741.92, 2320.92; ``__1977`` takes the grid table's read bit from the west

Paths through the change
------------------------

``make eco-paths`` reports the worst paths through the 14 cells and the 44 nets that the ECO routed again, with the router's timer on sign-off's extraction of this layout:

::

   func_slow   setup worst slack   1.087 ns at u_core.u_regs.spi_read_data[1]$_DFFE_PN0P_/D
   func_slow   hold  worst slack   0.409 ns at u_core.u_regs.irq_status[4]$_DFF_PN0_/SCD
   func_fast   setup worst slack   5.647 ns at u_core.u_regs.spi_read_data[4]$_DFFE_PN0P_/D
   func_fast   hold  worst slack   0.134 ns at u_core.u_regs.irq_enable[4]$_DFFE_PN0P_/SCD
   shift_slow  setup worst slack  15.597 ns at u_core.u_regs.records[6]$_DFFE_PN0P_/D
   shift_fast  hold  worst slack   0.134 ns at u_core.u_regs.irq_enable[4]$_DFFE_PN0P_/SCD

The tightest hold path of the change is the scan link into ``irq_enable[4]`` from ``pass_elapsed[0]``, on another leaf of the core clock tree, at +0.134 ns. Release 1.1's worst hold path, +0.026 ns at the fast corner, is not touched by the change, and sign-off gives the same +0.026 ns for release 1.2 (``hold_slack_ns`` 0.026296 in both), so the change used none of it. The ECO's own check on the router's extraction had read +0.148 ns on the same link. No touched path missed, so the ECO's scoped timing repair did not run.

1.1 against 1.2
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-1.1, 7aadc79)
     - 1.2 (this run, 9921099)
   * - setup slack, slow corner, func and shift
     - +0.935 ns, +0.344 ns
     - +0.930 ns, +0.344 ns
   * - hold slack, fast corner
     - +0.026 ns
     - +0.026 ns
   * - power at the workload
     - 66.33 mW
     - 66.34 mW
   * - clock network, registers, SRAMs, pads
     - 15.13, 21.94, 16.85, 10.02 mW
     - 15.13, 21.95, 16.85, 10.02 mW
   * - static IR drop, ``vdd`` and ``vss``
     - 0.51% (6.13 mV), 0.40%
     - 0.51% (6.13 mV), 0.40% (4.85 mV)
   * - synthesized cells, placed cells
     - 52,046, 66,003
     - 52,080, 66,010
   * - cell area, wire
     - 1.2039 mm2, 6.2361 m
     - 1.2041 mm2, 6.2386 m
   * - hold cells, tie cells
     - 577, 3,517
     - 577, 3,517

The func setup slack fell by 5 ps on the detection reset's recovery into ``det_data[15]``, a path that none of the ECO's cells or destroyed wires is on; the router moved the wires of 12 neighbouring nets, and which of them changed this path was not traced. The board timing sheet moved by at most 1 ps, on ``spi_cs_n``, ``spi_mosi`` and ``scan_en``.

Hand-off views
--------------

``make eco-views THREADS=8`` (added in commit 74d92e3, which adds only that target to the Makefile) ran on this build while the release run went on, and wrote and read back every view of the release 1.2 layout in 19 seconds:

::

   PASS abstract
   PASS timing_slow_1p08V_125C_neath_vfb
   PASS timing_slow_1p08V_125C_neath_vfb_power
   PASS timing_fast_1p32V_m40C_neath_vfb
   PASS timing_fast_1p32V_m40C_neath_vfb_power
   PASS constraints_func
   PASS constraints_shift
   PASS damaged_abstract: refused for clk
   PASS damaged_spef: refused for _0001_
   PASS damaged_liberty: refused for clk
   PASS damaged_sdc_port: refused for missing_port
   PASS damaged_sdc_delay: refused for det_data[0]

For a comparison, ``signoff run signoff/neath_vfb.toml --only parasitics`` and ``make views`` then wrote the release 1.1 views from the same build's 1.1 final database, whose DEF is byte for byte that of run signoff-1.1; all twelve read-backs passed as well. The abstract and both mode constraints are the same files in 1.1 and 1.2. Of the timing models' tables, 142 at the slow corner and 140 at the fast corner differ. The largest change at a pin is 0.59 ps (``spi_sck`` and ``spi_cs_n``, slow), and the model's minimum period of ``clk`` at the slow corner rises by 5.4 ps, from 7.539 to 7.545 ns, as the func setup slack falls by 5 ps.

What was not run or stays open
------------------------------

- The chip is not signed off: the electrical check's two tool rows stay open, as in release 1.1.
- The sign-off run's own record check writes under ``--record`` and compares nothing (``N/A``); the comparison is the release run's.
- The ECO's scoped timing repair and its branch for cells from repair were not exercised, as no touched path missed.
- This run's bench check ran the release 1.2 bench of commit 9921099. Commit 1d83b52 later added sweeps of a ``RECORDS`` clear and of the detection reset to its run ``irq_record``. ``make signoff THREADS=8`` (without ``--record``) then ran again on this build at commit c36e03c, which rebuilt nothing of the layout, in 41 minutes. It gave SIGNOFF OPEN neath_vfb_eco with 30 checks passing, the bench (17 of 17), mutants (the same three survivors), coverage and the record check (16 of 16, equal to ``runs/signoff.csv``) among them, and electrical open on the two tool rows alone. The own checks and ``make dc-current`` passed as before.
