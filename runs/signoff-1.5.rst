Whole sign-off of release 1.5
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 64602a7 with an empty ``build/``: release 1.4 from synthesis to its final GDS with every check of the sign-off command, the project's own simulations, the grid's current density, the board timing and the release targets, then release 1.4's DEF and GDS against their released hashes, then the change in metal alone of release 1.5 on that final database, with the same checks on ``signoff/neath_vfb_eco.toml`` and the ECO's release targets. The release 1.4 part took 61 minutes and the first ECO part 55.

.. image:: signoff-1.5.png
   :width: 480

The picture is ``flow/picture.tcl``, the script of ``make picture``, on the ECO's final DEF of the second build below, which is byte for byte this build's.

Release 1.4 in this build
-------------------------

::

   SIGNOFF OPEN neath_vfb (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=43.033 period_ns=8.474 setup_slack_ns=0.45843 hold_slack_ns=0.097791 ...
   build/pnr/6_final.def: OK
   build/pnr/6_final.gds: OK

Every figure is that of run signoff-1.4, the release targets pass as there, and ``make base-identity`` finds release 1.4's DEF and GDS byte for byte (sha256 93b804b0... and df7252ff...).

The first ECO part
------------------

The change's sign-off failed one goal:

::

   FAIL  goals        9 of 10 items passed, 0 s
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL neath_vfb_eco (not signed off): 28 passed; failed: goals; open: electrical

The frozen check's ``base_layers`` item passed with 0 changes, and both netlists hold the same 274,044 instances. The stage had moved ``REVISION`` bit 0's net, with its wire, from the low tie cell to the high one and destroyed the high cell's empty net (run record eco-1.5, trial 4), which left ``u_core.u_regs.u_revision.g_bit[0].u_low`` with no connection at all (``.L_LO()`` in the final netlist), and the frozen figures count a cell without a connection as removed. Commit 3185be4 gives the low cell the high cell's empty net instead, so the two cells swap nets, as release 1.4 left its unused cells on nets of their own. Only the ECO part was run again on the same build, ``make eco-signoff eco-release-targets THREADS=8 SIGNOFF_FLAGS=--record`` after pulling 3185be4, which changes the stage alone. The ECO's DEF changed in the two nets' names and its GDS not at all (sha256 40fb0927... in both runs).

The ECO part
------------

::

   OPEN  electrical   15 of 19 items passed, 206 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  frozen       7 of 7 items passed, 365 s
   PASS  rtl          6 of 6 items passed, 479 s
   PASS  power        5 of 5 items passed, 931 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  gatesim      24 of 24 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  lvs          24 of 24 items passed, 2720 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=65 power_mw=43.039 setup_slack_ns=0.45783 hold_slack_ns=0.097791
   SIGNOFF OPEN neath_vfb_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Every check passes but electrical, open on the two tool rows alone, as in release 1.4. Bench (17 of 17), gate-level simulation (24 of 24), coverage and mutants (27 of 30 over all modules, 19 of 20 in control logic) ran the patched bench on the patched RTL and on the ECO's netlist. Equivalence and the RTL check prove the ECO's netlist equal to the patched synthesis and to the patched RTL, with the spare registers under their own names. The frozen check finds ``base_layers``, ports, pins, pin order, outline and the TopMetal1 and TopMetal2 layers unchanged against release 1.4's final DEF, and the goals hold no cell added, removed, resized or moved, 65 nets rerouted (at most 150), 43.039 mW (at most 43.5) and positive setup and hold. The ECO part took 52 minutes, with the release run beside it.

The project's own checks on the ECO's netlist with the patched RTL pass: bank address to lane input in 5 cycles for all twelve banks, the four-state reset check (222 samples, ``irq`` among them, which carries bits 4 and 5), the scan shift through four chains of 10,433 registers with 300 spare registers outside them, and the grid's DC current (1,425,342 rows). ``make eco-release-targets``:

::

   gds xor PASS: 64 layers compared      (Metal2 to Metal5, Via1 to Via4 and the Metal2 to Metal5 fill differ)
   spare cells: PASS                     (18 used in clusters 73 and 80; every kind free within 400 um of each of 59,974 logic cells)
   revision 0x15: 8 of 8 bits read from their cells
   bit 0: high from u_high to 1 load(s), u_low open, at (1706.40, 2388.96) um
   parasitics build/signoff/neath_vfb_eco/parasitics/slow_1p08V_125C.spef, bound 0.400 of the supply, 2406 reset nets, 0 above
   (worst u_core.detection_reset_aligned, 0.275)
   PASS detection reset recovery at the slow corner: worst +6.359 ns over 23 loads, at least +1.500 ns
   PASS detection reset tree: 10 buffers as built, 0 cells added by repair
   PASS core reset recovery at the slow corner: worst +5.479 ns over 4752 loads, at least +1.500 ns
   PASS core reset tree: 789 buffers as built, 0 cells added by repair
   PASS rst_n reset recovery at the slow corner: worst +6.902 ns over 29 loads, at least +1.500 ns
   PASS rst_n reset tree: 10 buffers as built, 0 cells added by repair

The worst paths through the 18 used spares and the rerouted nets, on sign-off's extraction (``make eco-paths``):

::

   paths through the 18 cells that the ECO added or used and the 64 nets that it routed again
   func_slow   setup worst slack   1.023 ns at u_core.u_engine.u_reduce.record[19]$_DFFE_PN0P_/D
   func_slow   hold  worst slack   0.314 ns at u_core.u_regs.lines_dropped[11]$_DFFE_PN0P_/SCD
   func_fast   setup worst slack   5.534 ns at u_core.u_engine.u_reduce.record[22]$_DFFE_PN0P_/D
   func_fast   hold  worst slack   0.146 ns at u_core.u_regs.lines_dropped[11]$_DFFE_PN0P_/SCD
   shift_slow  setup worst slack  13.799 ns at u_core.u_engine.u_reduce.record[19]$_DFFE_PN0P_/D
   shift_slow  hold  worst slack   0.314 ns at u_core.u_regs.lines_dropped[11]$_DFFE_PN0P_/SCD
   shift_fast  setup worst slack  17.495 ns at u_core.u_engine.u_reduce.record[22]$_DFFE_PN0P_/D
   shift_fast  hold  worst slack   0.146 ns at u_core.u_regs.lines_dropped[11]$_DFFE_PN0P_/SCD

The worst setup path through the change ends at ``u_reduce.record[19]``, a register of the reduction that ``record_valid`` feeds, which the new event's gate in cluster 80 now also loads from 170 um to 1.1 mm away. Design review row Q2 gave that path +1.805 ns on release 1.4's extraction, so the tap cost about 0.8 ns of its slack, and it keeps +1.023 ns. The worst hold path through the change, into ``lines_dropped[11]``, is a scan path whose net the stage routed again because its neighbour in the chain changed.

Release 1.4 against 1.5
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (signoff-1.4)
     - 1.5 (this run)
   * - cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0
   * - spare cells used
     - none
     - 18: cluster 73 2 ``sdfrbp_1``, 3 ``a22oi_1``, 1 ``a21oi_1``, 1 ``nand3_1``, 1 ``nand4_1``, 2 ``nand2_1``, 2 ``inv_1``; cluster 80 1 ``nand4_1``, 1 ``a21oi_1``, 2 ``nand2_1``, 1 ``nor2_1``, 1 ``inv_1``
   * - nets rerouted
     - \-
     - 65
   * - setup slack, slow corner, func and shift
     - +0.936 ns, +0.458 ns
     - +0.908 ns, +0.458 ns
   * - hold slack, fast corner
     - +0.098 ns
     - +0.098 ns
   * - power at the workload, sign-off's engine
     - 43.033 mW
     - 43.039 mW
   * - clock network, registers, SRAMs, pads (``make power-breakdown``)
     - 7.024, 9.242, 16.850, 7.595 mW
     - 7.025, 9.247, 16.850, 7.595 mW
   * - registers with a stopped clock
     - 302, the spare registers
     - 300
   * - static IR drop, ``vdd`` and ``vss``
     - 0.34%, 0.31%
     - 0.34%, 0.31%
   * - chain lengths
     - 2608, 2608, 2608, 2607
     - 2608, 2608, 2610, 2607
   * - ``REVISION``
     - ``0x0114``
     - ``0x0115``
   * - reset nets judged for crosstalk, worst dip
     - 2,408, 0.275
     - 2,406, 0.275
   * - core reset loads, recovery
     - 4,750, +5.479 ns
     - 4,752, +5.479 ns
   * - wire length
     - 6,298,200 um
     - 6,303,966 um

The two fewer reset nets are tie nets of cluster 73 that fed the two spare registers' ``RESET_B`` and now reach no reset pin. The board timing sheet on the ECO's extraction is within 1 ps of release 1.4's.

Byte identity
-------------

A second full build, ``make final eco-final THREADS=8`` in a clean clone of 3185be4, gave release 1.4's DEF and GDS (93b804b0..., df7252ff...) and release 1.5's DEF and GDS byte for byte those of this build:

::

   3a844892bde6c21f094479382647526f7d04d0df88acd0b43931e6222c545e0e  build/eco/pnr/6_final.def
   40fb09272323a71ade97c02241fe89f02d380d5787f392f805fb0e2fa3dc3bd3  build/eco/pnr/6_final.gds

Hand-off views
--------------

``make eco-views THREADS=4`` ran on the second build, with this build's sign-off extraction of the ECO's layout copied into it, since both layouts are byte for byte equal. It rebuilt the ECO's GDS on the way, to the same bytes. Every read-back passes, and each damaged copy is refused for the object taken out or added:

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

Not checked or open
-------------------

- Electrical stays open on the two tool rows, the bond pads' pins on the board's 10 pF node (run record release-1.5).
- The ECO part ran a second time on the same build after the fix of 3185be4, and not from an empty ``build/``. The release 1.4 part of that build is byte for byte the same at 3185be4, as the second build shows.
- The cause of the 28 ps lost on the sequencer path was not traced; none of the change's cells or rerouted nets is on it.
- The spares left free keep every kind within 400 um of every logic cell, but 414 to 1,310 logic cells around clusters 73 and 80 have no free spare of some kind within 200 um.
- The 58 hold cells at SRAM inputs stay (run record sram-hold-1.4).
