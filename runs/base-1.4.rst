Spare cells, kept reset trees and the clock leaves (release 1.4 trials)
======================================================================

Release 1.4 adds spare cell clusters, the revision cells and the scan output gates, keeps the core reset tree out of repair and bounds the crosstalk on every set and reset net (NEATH-VFB design, sections Spare cells and Reset trees). Each change was judged on builds of the working tree before the release build. The stage figures are the flow's stage reports at the fast and slow corners, and the sign-off figures come from ``signoff run ... --only`` with their own output folders.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - 1
     - 146 clusters of two rows with ``sg13g2_dfrbp_1`` spare registers, the core reset tree kept as the 1.3 builder made it
     - every sign-off check but goals and record passes, DRC, LVS, gatesim and mutants among them; power 44.66 mW against 44.5; 2,491 clock buffers
   * - 2
     - the review's fixes: ``sg13g2_sdfrbp_1`` spares, a ``sg13g2_tiehi`` a cluster, three rows, 7-load leaves, repeaters on branches over 600 um, twice the spacing on long tree nets
     - func setup -6.363 ns at the slow corner after the ECO stage
   * - 3
     - ``rst_n`` kept as well
     - setup +1.020 ns func, +0.488 ns shift, hold +0.069 ns; spare reach fails for 65 logic cells; 2,581 clock buffers; power 44.78 mW
   * - 4
     - the reach sampled on every row, with the samples' error allowed for; tree stage trials of the clock leaves
     - 151 clusters; 2,385 clock buffers with a leaf slew of 120 ps
   * - 5
     - trial 4 to the final layout
     - every release target met; power 43.03 mW, 2,385 clock buffers, setup +0.458 ns, hold +0.098 ns

Trial 1
-------

The first build kept the core reset tree as built and placed 146 clusters of 14 cells with ``sg13g2_dfrbp_1`` spare registers in two rows. A whole sign-off run on it gave SIGNOFF FAIL with 27 checks passing: structure, equivalence, the RTL check, DRC, LVS, gatesim and mutants pass with the spare cells in the netlist, and sign-off's crossings, placement and power checks take them without an entry.

::

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 44.66 (at most 44.5)

The core reset's recovery rose from +0.923 ns to +5.252 ns with no cell of repair in its tree. The power breakdown put the whole rise in the clock network, 8.62 mW against 8.10 mW in release 1.3, with 2,734 cells against 2,613. The reviewer's rows P1 to P10 (NEATH-VFB design review) were found on this build.

Trial 2
-------

The review's fixes changed the spares and the tree builder together. The routed layout then missed setup by 6.36 ns:

::

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_det_reset_sync.u_bypass/A1
     2    0.015    0.191    2.301    4.116 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
     ...  (about 60 load_slew buffers of repair)
                                    11.534   data arrival time
                                    -3.060   slack (VIOLATED)   [router's extraction; -6.363 after the ECO stage]

The bypass input of the detection reset synchronizer, which passes ``rst_n`` in test mode, is held to one core period from the pin. ``rst_n``'s own tree was not kept, and repair took its new branch repeaters down to ``sg13g2_buf_1`` and strung its own buffers along the 2.8 mm to the synchronizer at the east edge. ``rst_n`` is now the third kept tree.

Trial 3
-------

With ``rst_n`` kept the layout met timing, and ``make release-targets`` failed on the spare reach:

::

   FAIL 22 logic cells have no sg13g2_buf_4 within 200 um, such as u_core.u_history.g_bank\[6\].u_bank.write_data\[25\]$_DFF_P_ at 207.6 um
   FAIL 32 logic cells have no sg13g2_mux2_1 within 200 um, ...
   FAIL 11 logic cells have no sg13g2_sdfrbp_1 within 200 um, ...

The placement script sampled every third row, and only the rows clear of the 12 um strip beside the macros, where the SRAMs' data registers stand. It now samples every row outside the blockages from end to end and counts a sample as reached only with half a sample step to spare. The clusters went from 144 to 151. Sign-off's power on this build was 44.78 mW, with 2,581 clock buffers.

Trial 4
-------

The tree builder's leaves held 6.0 registers on average, against 6.25 in release 1.3, and the tree had 123 more buffers above its leaves. Trials at the tree stage, each on one placement of the working tree:

.. list-table::
   :header-rows: 1

   * - tree stage trial
     - clock buffers
   * - as trial 3
     - 2,581
   * - leaf span 400 um
     - 2,561
   * - leaf span 500 um
     - 2,550
   * - no spare cells
     - 2,606
   * - reset tree buffers ``sg13g2_buf_4``
     - 2,565
   * - core reset tree not kept
     - 2,552
   * - leaf slew 120 ps
     - 2,385

Neither the spare cells nor the kept trees caused the rise, and the leaf span did not bind. The tree builder's message named the bound, a slew of 83.6 ps at the registers, the libraries' own aim:

::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8 pin(s) at most (set_max_fanout).

Sign-off allows 150 ps at the clock pins at the typical corner, so the leaves now aim at 120 ps. What made release 1.3's tree smaller at the same aim was not found.

Trial 5
-------

The final layout of trial 4's flow, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-1.3)
     - trial 3
     - trial 5
   * - sign-off power
     - 44.22 mW
     - 44.78 mW
     - 43.03 mW
   * - clock network power
     - 8.10 mW
     - 8.72 mW
     - 
   * - clock buffers
     - 2,370
     - 2,581
     - 2,385
   * - setup, hold
     - +0.731, +0.070 ns
     - 
     - +0.458, +0.098 ns
   * - clock slew at the typical corner
     - 
     - 
     - 74.9 ps
   * - core reset recovery at the slow corner
     - +0.923 ns
     - +5.377 ns
     - +5.479 ns
   * - worst reset net estimate
     - 0.261
     - 0.201
     - 0.275
   * - hold cells (scan shift, capture, SRAM inputs, functional)
     - 751 (68, 606 by the old rule, 0, 83)
     - 
     - 395 (119, 100, 58, 123)

``make release-targets`` passes every target on trial 5. The capture hold cells are counted by the rule of 1 ps (``make hold-cells``), and ``make capture-hold`` traces 136 by the old rule. The SRAM inputs took 58 hold cells, where releases 1.1 to 1.3 took none.

Crosstalk trials on release 1.3's tree
--------------------------------------

Before the change, the detection reset's root net of release 1.3 was traced with ``flow/report_reset_noise.tcl`` and changed on copies of its tree stage database, routed by the flow's global and detailed routing (router's extraction):

.. list-table::
   :header-rows: 1

   * - variant
     - root coupling
     - root estimate
     - worst reset net
   * - as built
     - 54 fF
     - 0.104
     - 0.365
   * - twice the spacing on Metal2 to Metal5
     - 21 fF
     - 0.039
     - 0.558
   * - Metal4 and Metal5 only
     - 59 fF
     - 0.132
     - 0.479
   * - repeaters on every branch over 600 um
     - 85 fF
     - 0.137
     - 0.433
   * - repeaters and twice the spacing
     - 38 fF
     - 0.081
     - 0.565

The worst net in several variants was a repair inverter on the logic ahead of the detection synchronizer's asynchronous input, 0.13 to 0.57 with the router's choice of neighbours, which no change to the tree reaches. With the core reset tree kept as the 1.3 builder made it, seven of its nets reached 0.52, and repeaters with twice the spacing on the 46 nets longer than 300 um brought every reset net under 0.40. That is the rule of release 1.4, and ``rst_n``'s tree, now kept, covers the logic ahead of the synchronizers as well.

The router's own warning, RSZ-9971, stayed between 0.67 and 0.78 of the supply in every variant and in every trial of release 1.4. Its model is not documented; it is about twice the project's estimate at placement and seven to ten times it on the extraction.

Capture hold cells of release 1.3 traced
----------------------------------------

``flow/report_capture_hold.tcl`` traced each of the 606 capture hold cells of release 1.3's final layout (``make hold-cells`` on its build with sign-off's extraction) through its path at both corners in both modes, and ``scripts/capture_hold_classes.py`` grouped them by cause:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - skew, worst and typical
     - slack without the cell, least
   * - same path in both modes, launch and capture behind different clock gates
     - 538
     - 0.132, 0.097 ns
     - +0.054 ns (372 below the repair's 0.1 ns margin)
   * - same path in both modes, only the capture behind a gate
     - 5
     - 0.119, 0.118 ns
     - +0.085 ns
   * - shift only, from the tester's inputs
     - 40
     - 
     - -0.413 ns at the slow corner (33 below 0)
   * - shift only, video tree into the core
     - 23
     - 0.129, 0.112 ns
     - +0.058 ns

For the first two classes, 543 cells, mode shift times the same registers and clock paths as func and comes out smaller only by the timer's rounding, 0.1 fs to 0.1 ps, so the class rule of ``make hold-cells`` (any amount tighter in shift) called them capture. The rule now takes 1 ps, the report's resolution. Their cause is the 5% derate on about 1.2 ns of clock path that gated branches do not share (the reduction's 32 cell gates into its emit gate, 333 cells, S6 into the cell gates, 70, and the sequencer's stages, 116), with the real imbalance about 0.03 ns. A trial at the tree stage that put the reduction's gates behind one buffer took the gated-branch cells of that stage from 137 to 73, but added 194 clock buffers and raised the sequencer's pairs, and was not taken. On release 1.4 the class counts 100 cells by the new rule and 136 by the old; ``make capture-hold`` on run signoff-1.4 gives 30 from tester inputs, 74 between trees, 21 with only the capture gated and 9 between gated branches.

Not checked
-----------

- Trials 2 to 5 ran sign-off's parasitics, slack, electrical, clocks and power checks alone, and trial 1 the whole run. The release build runs everything (run record signoff-1.4).
- The cause of the smaller tree of release 1.3 at the libraries' slew aim.
- A metal-only change was not tried on any of these layouts.
