Whole sign-off of release 1.6
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit aaf699b with an empty ``build/``: synthesis, the layout to the final GDS with seal ring and fill, the floorplan check, the project's own simulations on the final netlist, every check of the sign-off command, the reports, the release targets and the slew stand-in. It took 41 minutes. The clone had no ``../shared`` beside it, so the lock check had nothing to compare and gave N/A. ``signoff run signoff/neath_vfb.toml --only lock`` on the same clone with the lock beside it passed 2 of 2 items, and the release bars (run record release-1.6) ran with the lock in place.

.. image:: signoff-1.6.png
   :width: 480

The picture is ``make picture`` of the second build of the same commit, whose DEF is byte for byte this build's.

Verdict
-------

::

   PASS  bench        17 of 17 items passed, 30 s
   OPEN  electrical   15 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  power        5 of 5 items passed, 620 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  lvs          24 of 24 items passed, 2002 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=43.448 period_ns=8.474 setup_slack_ns=0.67702 hold_slack_ns=0.094554 ...
   SIGNOFF OPEN neath_vfb (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but electrical passes, and electrical is open on its two tool rows alone, the 25 bond pads' pins on the board's 10 pF node, as in releases 1.0 to 1.5. The chip is not signed off. The exceptions check passes 3 of 3 with the new ``irq`` bound. The coverage check gives 99.8% of lines and 98.5% of branches, and the mutant check catches 27 of 30 over all modules and 19 of 20 in control logic.

The slew stand-in, ``make slew-pins``, ran after the release targets:

::

   PASS slew/func/slow_1p08V_125C: the 25 pins over are exactly the 25 bond pads' pins of sg13g2_IOPadOut16mA
   PASS slew/func/typ_1p20V_25C: the 25 pins over are exactly the 25 bond pads' pins of sg13g2_IOPadOut16mA
   PASS slew/shift/slow_1p08V_125C: the 25 pins over are exactly the 25 bond pads' pins of sg13g2_IOPadOut16mA
   PASS slew/shift/typ_1p20V_25C: the 25 pins over are exactly the 25 bond pads' pins of sg13g2_IOPadOut16mA
   slew pins: PASS
   slew pins: the copy with damaged_copy/X over the limit is refused

Before it joined ``make signoff`` the script was run by hand on a layout of the same sources (sign-off ``--only slack,electrical``) and on three bad inputs. Each failed it: the reports with ``damaged_copy/X`` added as a violator (``1 other pins over: damaged_copy/X``), a report whose typical items said 26 pins with a core pin among the worst (``sign-off counts 26 pins over; worst pins [...] are not all bond pads' pins``), and a missing report folder (``No such file or directory``).

The project's own checks on the final netlist pass: bank address to lane input in 5 cycles for all twelve banks on the RTL and the netlist, the four-state reset check (222 samples), the scan shift through four chains of 10,433 registers (2609, 2609, 2609 and 2606) with 302 spare registers outside them, the floorplan check (53.4% with the design's cells, 0.053 mm2 of spare cells more), and the grid's DC current (1,432,472 rows).

::

   spare cells: PASS                     (151 clusters, every kind within 200 um of each of 61,122 logic cells)
   revision 0x16: 8 of 8 bits read from their cells
   2328 reset nets, 0 above 0.400 of the supply (worst net9753, 0.244)
   PASS clock buffers made by the tree builder: 2442, at most 2600
   PASS detection reset recovery at the slow corner: worst +6.369 ns over 23 loads, at least +1.500 ns
   PASS core reset recovery at the slow corner: worst +5.493 ns over 4752 loads, at least +1.500 ns
   PASS rst_n reset recovery at the slow corner: worst +7.087 ns over 29 loads, at least +1.500 ns

The three kept trees have no cell of repair: 10, 789 and 8 buffers as built.

The irq bound
-------------

``irq`` now has a bound of its own, 7.474 ns from its register's clock pin. At the slow corner its path is not among the five that sign-off's report lists for the group, so ``make board-timing`` gives it on sign-off's extraction (with the report script of commit ca16313, run on this build's database and extraction). The typical and fast figures are those of sign-off's own setup reports.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival after the register's clock pin
     - slack against 7.474 ns
   * - slow, 1.08 V, 125 C
     - 5.273 ns
     - +2.201 ns
   * - typical, 1.20 V, 25 C
     - 3.214 ns
     - +4.260 ns
   * - fast, 1.32 V, -40 C
     - 2.244 ns
     - +5.230 ns

The path is the register ``u_core.u_regs.irq``, two repair buffers and the output pad, which takes 4.53 ns of it at the slow corner into 10 pF. The scan outputs' bound of one period, which had shared the command with ``irq``, matches no path in mode func, because ``test_mode`` at 0 holds every ``scan_out`` at 0. The first sign-off of the split constraints, on a layout of commit 83c7f64, failed the exceptions check on it (``1 of 17 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:60``), and commit eaf1454 took it out. The scan outputs keep their timing in mode shift.

Release 1.5 against 1.6
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (signoff-1.5, 3185be4)
     - 1.6 (signoff-1.6, aaf699b)
   * - power at the workload, sign-off's engine
     - 43.04 mW
     - 43.45 mW
   * - clock network, registers, SRAMs, pads
     - 7.02, 9.24, 16.85, 7.60 mW (release 1.4)
     - 7.26, 9.25, 16.85, 7.60 mW
   * - setup slack, slow corner, func and shift
     - +0.908 ns, +0.458 ns
     - +1.282 ns, +0.677 ns
   * - hold slack, fast corner
     - +0.098 ns
     - +0.095 ns
   * - static IR drop, ``vdd`` and ``vss``
     - 0.34%, 0.31%
     - 0.32%, 0.26%
   * - synthesized cells
     - 52,030 (release 1.4)
     - 51,936
   * - cell area
     - 1.2358 mm2
     - 1.2442 mm2
   * - clock buffers made by the tree builder
     - 2,385
     - 2,442
   * - hold cells: scan shift, capture, SRAM inputs, functional
     - 119, 100, 58, 123 (395, release 1.4)
     - 144, 110, 0, 799 (1,034)
   * - tie cells of the design
     - 3,557
     - 3,502
   * - chain lengths
     - 2608, 2608, 2610, 2607
     - 2609, 2609, 2609, 2606
   * - ``REVISION``
     - ``0x0115``
     - ``0x0116``

The functional hold cells rose from 123 to 799. Counted by the register that each chain of hold cells feeds, 206 stand before ``u_core.u_engine.u_reduce.emit_hypothesis``, 176 before ``emit_score``, 67 before ``u_core.u_history.word_data`` and 159 before the sequencer's velocity pipeline registers (``s0_velocity``, ``s1_velocity``, ``check_velocity``, ``s3_velocity``). The cells add 0.07 mW. Why the hold repair needed them in this layout, and not in release 1.4's, was not traced. The SRAM inputs take no hold cell, where release 1.4 took 58.

Second build and hand-off views
-------------------------------

A second ``make final THREADS=8`` in a clean clone of aaf699b gave the same DEF and GDS byte for byte (sha256 cf3d58ca... and f28caa50...). ``make views THREADS=8`` on the second build, with this build's extraction, wrote every hand-off view, and all twelve read-backs pass. Each of the five damaged copies is refused for its object (``clk``, ``_0001_``, ``clk``, ``missing_port``, ``det_data[0]``). ``make activ-window`` on the second build gives 27.28% Activ in the window beside the keep-out.
