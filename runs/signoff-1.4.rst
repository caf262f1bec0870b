Whole sign-off of release 1.4
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 2b02bdf with an empty ``build/``: synthesis, the layout to the final GDS with seal ring and fill, every check of the sign-off command, the project's own simulations on the final netlist, the grid's current density, the board timing and the release targets. It took 41 min 52 s.

.. image:: signoff-1.4.png
   :width: 480

The picture is ``make picture`` of this build. The small grey blocks in the free rows north of the columns and in the south-east are spare clusters; the others stand among the logic.

Verdict
-------

::

   OPEN  electrical   15 of 19 items passed, 158 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  power        5 of 5 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1679 s
   PASS  lvs          24 of 24 items passed, 2076 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN neath_vfb (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but electrical, which is open on its two tool rows alone, the 25 bond pads' pins on the board's 10 pF node, as in releases 1.0 to 1.3. The chip is not signed off. The goals check holds ``power_mw`` to at most 44.5 mW (43.033 mW) and the setup and hold slack to at least 0. Structure, equivalence, the RTL check, crossings, placement, DRC, LVS and gatesim pass with the 3,926 spare cells and the 16 revision cells in the layout.

The project's own checks on the final netlist pass: bank address to lane input in 5 cycles for all twelve banks on the RTL and the netlist, the four-state reset check (222 samples, ``scan_out`` among them), the scan shift through four chains of 10,431 registers with 302 spare registers outside them, and the grid's DC current (1,425,342 rows). ``make release-targets``:

::

   spare cells: PASS                    (151 clusters, every kind within 200 um of each of 59,974 logic cells)
   revision cells: PASS                 (0x14, 8 of 8 bits read from their cells)
   worst reset net u_core.detection_reset_aligned at 0.275 of the supply, 0 of 2408 above 0.400
   PASS clock buffers made by the tree builder: 2385, at most 2600
   PASS detection reset recovery at the slow corner: worst +6.359 ns over 23 loads, at least +1.500 ns
   PASS detection reset tree: 10 buffers as built, 0 cells added by repair
   PASS core reset recovery at the slow corner: worst +5.479 ns over 4750 loads, at least +1.500 ns
   PASS core reset tree: 789 buffers as built, 0 cells added by repair
   PASS rst_n reset recovery at the slow corner: worst +6.902 ns over 29 loads, at least +1.500 ns
   PASS rst_n reset tree: 10 buffers as built, 0 cells added by repair

Release 1.3 against 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (signoff-1.3, e165a3b)
     - 1.4 (signoff-1.4, 2b02bdf)
   * - spare cells, by kind a cluster
     - none
     - 2,718 in 151 clusters: 2 ``sdfrbp_1``, 3 ``a22oi_1``, 2 ``a21oi_1``, 1 ``o21ai_1``, 3 ``nand2_1``, 1 ``nand3_1``, 1 ``nand4_1``, 1 ``nor2_1``, 2 ``inv_1``, 1 ``mux2_1``, 1 ``buf_4``, and 1,208 tie cells of their own
   * - power at the workload, sign-off's engine
     - 44.22 mW
     - 43.03 mW
   * - clock network, registers, SRAMs, pads
     - 8.10, 9.22, 16.85, 7.67 mW
     - 7.02, 9.24, 16.85, 7.60 mW
   * - repair buffers, logic, hold cells
     - 1.45, 0.88, 0.04 mW
     - 1.41, 0.88, 0.02 mW
   * - clock buffers made by the tree builder, leaf buffers
     - 2,370, 1,723
     - 2,385, 1,675
   * - setup slack, slow corner, func and shift
     - +0.923 ns, +0.731 ns
     - +0.936 ns, +0.458 ns
   * - hold slack, fast corner
     - +0.070 ns
     - +0.098 ns
   * - recovery at the slow corner: core reset, detection reset, ``rst_n``
     - +0.923 ns (through 35 buffers), +5.591 ns, not reported
     - +5.479 ns, +6.359 ns, +6.902 ns, all three trees as built
   * - worst estimated dip on a set or reset net
     - 0.261 of the supply
     - 0.275 of the supply, against 0.40
   * - static IR drop, ``vdd`` and ``vss``
     - 0.35% (4.19 mV), 0.26% (3.16 mV)
     - 0.34% (4.02 mV), 0.31% (3.72 mV)
   * - synthesized cells, placed cells
     - 51,848, 63,816
     - 52,030, 63,572 and 3,926 spare cells
   * - cell area, wire
     - 1.1759 mm2, 6.166 m
     - 1.2358 mm2 with the spare cells' 0.053 mm2, 6.298 m
   * - hold cells: scan shift, capture, SRAM inputs, functional
     - 68, 606, 0, 83 (751)
     - 119, 100, 58, 123 (395, 74 of them between clock trees)
   * - tie cells: design, spare, revision
     - 3,552, none, none
     - 3,557, 1,208, 16
   * - clock pin slew, typical corner
     - 
     - 74.9 ps, against 150 ps

The figures of 1.3 are those of its run record. Placed cells count every cell but fill, decap, pads, bond pads, macros and spare cells. The capture hold cells of 1.4 are counted by the rule of 1 ps; by the rule of 1.3, any amount tighter in shift, they are 136 (``make capture-hold``), against 606 in 1.3.

The clock network lost 1.08 mW. Its leaves now aim at 120 ps and hold 6.3 registers on average against 6.2, and the tree has 2,385 buffers (run record base-1.4, trial 4). The pads lost 0.08 mW; ``scan_out`` drew nothing in 1.3 either, since the chains then ended on registers that hold, and now a gate holds it. In this run's power of every instance the four ``scan_out`` pads and their gates have no internal or switching power, leakage alone. Hold cells fell from 751 to 395. The capture class fell because 543 of 1.3's 606 were paths timed alike in both modes, which the class no longer counts, and because the new tree needs fewer cells on its gated branches. The 58 cells at SRAM inputs are new: releases 1.1 to 1.3 needed none there. Their paths were not traced.

The worst setup path in mode func at the slow corner is no longer a reset's recovery. The worst over both modes is again the half-cycle path of the detection outputs into the tester's strobe in mode shift, +0.458 ns, and the worst hold path is +0.098 ns at the fast corner.

The spare cells take 0.053 mm2. The floorplan check gives 53.4% for the design's cells, within 52% and 2 points, and the rows hold 54.3% with the spare cells, above that band (NEATH-VFB design review, row P5).

Byte identity
-------------

A second full build, ``make final THREADS=8`` in a clean clone of 2b02bdf, took 5 min 24 s and gave the same DEF and GDS byte for byte:

::

   93b804b0466b15dfa0e2cd19f144b0092597d14c03ce300ff65d2b696531fec5  build/pnr/6_final.def
   df7252ff0c6391a8c4044e770ef4bd08da52ae32cbe01c106ab8d054f55f4959  build/pnr/6_final.gds

Hand-off views
--------------

``make views THREADS=8`` ran on the second build, with this run's extraction copied in. The first read-back failed. Its timing read-backs stopped on the spare cells' open outputs, which have no net to annotate, its constraint read-backs counted the spare registers' tied clock pins as unclocked, and the models gave no arc at ``scan_out``, which test_mode's case analysis holds at 0 through the new gates. ``flow/check_views.tcl`` now takes the three as such (commit ecca79c), and with it the abstract, four timing and two constraint read-backs pass, and each of the five damaged copies is refused for the object taken out or added. The views themselves are those that commit 2b02bdf writes.

Reports of this build
---------------------

Board timing (``make board-timing``), the farthest banks' paths (``make bank-paths``), the power breakdown, the hold cells, the capture hold trace, the Activ window beside the keep-out (27.31%) and the floorplan check ran on this build; NEATH-VFB integration notes give the first two.

Not checked or open
-------------------

- The electrical check's two tool rows, as in releases 1.0 to 1.3, tried again on the second build of this layout and refused (run record release-1.4). The chip is not signed off.
- No change in metal and via layers was made on this database, so the spare cells, the revision cells' flip and the kept trees' free leaf loads serve a later change untried.
- The 58 hold cells at SRAM inputs were not traced.
- The tie cell target of release 1.1 stays open: 3,557 design tie cells against 1,400.
- Four mutants survive sign-off's mutant check, each argued from the RTL in ``tb/README.rst`` to show at no pin: the SRAM read enable, ``s3_velocity`` never reset, ``bank_enable`` and ``test_mode`` stuck at 1 on a scan output gate. The last would show on a stitched netlist, which the mutant check does not build.
- The router's own crosstalk warning (RSZ-9971) still fires, on other nets: ``_1476_`` at 0.93 of the supply at global routing and ``net24657`` at 0.82 in the ECO stage, two short nets ahead of the detection reset synchronizer, which the project's estimate on sign-off's extraction puts at 0.004 and 0.259. The router's model is not documented, and the project's estimate, stated in NEATH-VFB design, is the one held to the bound.
