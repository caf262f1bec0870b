Whole sign-off of release 1.1
=============================

``make signoff`` ran on a fresh clone of commit 7aadc79 with an empty ``build/``, at eight threads. It rebuilt the chip from synthesis to its filled GDS with the changes of run record recovery, ran the floorplan check and the own simulations on the final netlist, the whole sign-off command, and then the DC current check, the board timing sheet, the farthest banks' paths, the hold cell count and the power breakdown:

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The flow took 10 minutes to the GDS, the own simulations 2 and the sign-off command 61. The final DEF and GDS are byte for byte those of trial dev3 in run record recovery, which was built from the same flow in the working folder.

.. image:: signoff-1.1.png
   :width: 480

Verdict
-------

::

   OPEN  electrical   15 of 19 items passed, 346 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst IO_BOND_u_pad_irq/pad 2.812 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 2.812 ns (at most 1.5) [open: tool: ...]
           fail slew/func/typ_1p20V_25C: 25 pins over; worst IO_BOND_u_pad_irq/pad 1.835 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 1.834 ns (at most 1.5) [open: tool: ...]
           fail slew/shift/slow_1p08V_125C: 25 pins over; ...
           fail slew/shift/typ_1p20V_25C: 25 pins over; ...
   PASS  slack        39 of 39 items passed, 355 s
   PASS  drc          3 of 3 items passed, 3521 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 877 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          24 of 24 items passed, 3673 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN neath_vfb (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but electrical, which is open on its two tool rows alone, the 25 bond pads' pins on the board's 10 pF node (run record closure). The chip is not signed off. LVS and both decks pass with the 8,534 decap cells in the window beside the keep-out.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-closure (503e6f3)
     - signoff-1.1 (7aadc79)
   * - setup slack, func, slow corner
     - +1.404 ns
     - +0.935 ns
   * - setup slack, shift, slow corner
     - +0.264 ns
     - +0.344 ns
   * - hold slack, fast corner
     - +0.059 ns
     - +0.026 ns
   * - hold cells (``make hold-cells``)
     - 2,984
     - 577
   * - tie cells
     - 7,904
     - 3,517
   * - placed cells, utilization as sign-off counts it
     - 72,958, 53.1%
     - 66,003, 52.1%
   * - cell area
     - 1.260 mm2
     - 1.204 mm2
   * - wire length
     - 6.51 m
     - 6.24 m
   * - power at the workload
     - 65.80 mW
     - 66.33 mW
   * - static IR drop, ``vdd`` and ``vss``
     - 0.50% (6.05 mV) and 0.41% (4.90 mV)
     - 0.51% (6.13 mV) and 0.40% (4.85 mV)
   * - DRC, LVS
     - 0 markers, 24 of 24
     - 0 markers, 24 of 24

The func setup figure is a recovery path of the detection reset, ``det_data[15]``. The one repeater that placement put on that tree's trunk was resized to ``sg13g2_buf_1`` and later taken out by design repair, so the path runs through repair's own chain of buffers, as in release 1.0. The shift figure is the half-cycle path of ``det_data[10]`` (run record closure, section Shift timing). The hold figure is the tightest at the fast corner in either mode, after the ECO's repair with a margin of 0.05 ns on sign-off's extraction.

Hold and tie cells
------------------

``make hold-cells`` on the final layout, with the class of paths between clock trees counted by the report of commit f17815a on the same database and extraction, which gives the same figures for the other classes:

.. list-table::
   :header-rows: 1

   * - class
     - signoff-closure
     - signoff-1.1
     - target
   * - scan shift
     - 2,104
     - 115
     - 210, met
   * - capture
     - 697
     - 413
     - 348, not met
   * - SRAM inputs
     - 271
     - 0
     - reported
   * - functional
     - 147
     - 60
     - \-
   * - between trees (part of capture and functional)
     - 78
     - 88
     - \-
   * - all hold cells
     - 2,984
     - 577
     - \-
   * - tie cells
     - 7,904
     - 3,517 (1,033 on logic inputs, 2,484 on SRAM pins)
     - 1,400, not met

Run record recovery gives the causes, the three attempts at each target that is not met, and what limits it.

Power
-----

``make power-breakdown`` on sign-off's power of every instance:

.. list-table::
   :header-rows: 1

   * - group
     - signoff-closure (mW)
     - signoff-1.1 (mW)
   * - clock network
     - 14.565 (4,072 cells)
     - 15.125 (4,265 cells)
   * - registers
     - 21.904
     - 21.940
   * - SRAMs
     - 16.850
     - 16.849
   * - pads and bond pads
     - 10.020
     - 10.017
   * - repair buffers
     - 1.470
     - 1.420
   * - logic
     - 0.939
     - 0.939
   * - hold cells
     - 0.048
     - 0.033
   * - tie cells, reset and scan enable trees, physical cells
     - 0.001
     - 0.008
   * - total
     - 65.798
     - 66.332

The hold, tie and repair cells that left the layout drew almost nothing, and the power rose by 0.53 mW. The clock network grew by 193 cells: the tree builder made 4,027 clock buffers against 3,843, because the SRAMs' insertion delay in its Liberty is now 1.5 ns, and it balances the registers' branches against the macros' with more delay. The macros could be given the same lead by the move after the tree alone, with the Liberty's 1.0 ns, which was not tried. The 8,534 decap cells add 7 uW of leakage. The clock of registers that hold their value stays the largest share that the function does not need, 13.30 mW as sign-off counts it, and its fix needs the RTL (run record recovery).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - passed: utilization 53.4% after placement, no cell within 2.2 um of an SRAM, chains of 2608, 2608, 2608 and 2605 registers
   * - ``make latency``, ``make latency-netlist``
     - 5 cycles for each of the twelve banks, on the RTL and on the final netlist
   * - ``make xcheck``, ``make xcheck-netlist``
     - 222 samples on each, no control output unknown
   * - ``make scan-shift``
     - 4 chains, 10,429 registers, flushed on the final netlist with the chain file written after the tree; ``scan spi_miso: 7824 shifts checked against chain 2 position 0, 0 faults``
   * - ``make dc-current``
     - 1,426,243 rows within the technology LEF's limits; worst 3.83 of 15 mA/um on TopMetal1 (``vss``), 0.30 of 1 mA/um on Metal1
   * - ``make board-timing``, ``make bank-paths``
     - NEATH-VFB integration notes, sections Board timing sheet and Floorplan note; the SRAM read into its register has +2.252 ns for ``e0`` and +2.430 ns for ``o0`` at the slow corner, against +1.855 and +1.860 ns in release 1.0

Density
-------

The window beside the keep-out, (400, 400) to (1200, 1200) um, holds 174,388 um2 of Activ, 27.25%, measured over the deck's windows on this GDS, against 25.08% in release 1.0. The margin of 2.25 points comes from the decap cells in every second row of the window (NEATH-VFB design, section Fill). The highest window, at (800, 0) um, holds 44.20%.

The same GDS, twice
-------------------

The GDS chain was run a second time from this run's final DEF, in a folder of its own, on a clone of the same commit and at four threads:

::

   make BUILD=<folder>/build -o <folder>/build/pnr/6_final.def <folder>/build/pnr/6_final.gds THREADS=4

Both ``6_final.gds`` files have the sha256 ``9bd204f756994962fd0bbecb1ebec2d5207f50557b5635b396e78926077bf54f``, and ``cmp`` finds them equal, as is the GDS of trial dev3. Before the writers left the dates out, two builds of one DEF differed only in the dates of the BGNLIB and BGNSTR records, and KLayout's layout comparison found no difference between them.

Hand-off views
--------------

``make views THREADS=8`` ran on this build after the release run. It rebuilt nothing and wrote and read back every view:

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

The tool rows, tried again
--------------------------

A copy of the configuration that adds ``IO_BOND_u_pad_*/pad`` to the output pads' ``[[timing.macro_pin]]`` entry was run with ``--only electrical`` on this build:

::

   ERROR electrical   0 of 1 items passed, 464 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

Sign-off 1.6d still refuses the bond pads' pins, so the two rows of ``signoff/pending`` stay tool rows.

Not run
-------

The kit's extra DRC rules were left out, as for every release of over 10,000 cells. Glitch power and the pads' own current are left out of the power and IR figures, as sign-off notes. The layout tool's own power engine gives 55.81 mW for the same database, which run record recovery explains; the sign-off figure is the one reported.
