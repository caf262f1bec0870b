Hold cells at the SRAM inputs of release 1.4
============================================

Release 1.4's final layout has 58 hold cells whose loads include an SRAM input, on three macros, where releases 1.1 to 1.3 had none. All 58 were placed by hold repair at the tree stage, on placement estimates, and the global route, ECO and final databases hold the same 58 cells on the same pins. The figures below come from the timer at the fast corner in mode ``func`` (on the three cells timed in both modes, mode ``shift`` gave the same paths within 0.01 ps), at the tree stage on placement estimates and on the final layout with sign-off's extraction. The lead is the launching register's early clock arrival less the SRAM's late arrival at ``A_CLK``, before the 0.062 ns of reconvergence credit.

.. list-table::
   :header-rows: 1

   * - cause
     - bank, pin
     - cells
     - lead at fast, tree stage and final (ns)
     - hold required, tree stage and final (ns)
   * - clock pin moved 0.502 ns up the tree after it was built
     - ``g_bank[5]``, ``A_ADDR``
     - 9
     - 0.745 to 0.750, 0.687 to 0.691
     - 0.832 to 0.867, 0.409 to 0.448
   * - clock pin moved 0.444 ns up the tree after it was built
     - ``g_bank[3]``, ``A_ADDR``
     - 9
     - 0.742 to 0.743, 0.675 to 0.677
     - 0.815 to 0.820, 0.451 to 0.457
   * - macro tapped late by the tree builder (moved 0.039 ns)
     - ``g_bank[1]``, ``A_ADDR``
     - 8
     - 0.397 to 0.400, 0.520 to 0.524
     - 0.420 to 0.440, 0.337 to 0.391
   * - macro tapped late by the tree builder (moved 0.039 ns)
     - ``g_bank[1]``, ``A_DIN``
     - 31
     - 0.331 to 0.350, 0.419 to 0.437
     - 0.303 to 0.430, 0.356 to 0.413
   * - scan path ``write_data[47]`` to ``read_data[48]/SCD``, on the net of ``A_DIN[47]``
     - ``g_bank[1]``, ``A_DIN``
     - 1
     - 
     - 

Every cell is launched by the bank's own address register (``u_bank.address[*]``) or write data register (``u_bank.write_data[*]``). The last row is a scan shift cell: its tightest path ends on ``SCD`` of the next register in the chain, and ``make hold-cells`` counts it at the SRAM input only because the same net also drives ``A_DIN[47]``.

Cause
-----

The tree builder is given the 1.5 ns lead as an insertion delay on ``A_CLK``, and ``lead_sram_clocks`` moves every macro that still leads its earliest input register by less than 1.5 ns at the slow corner onto a net higher in its branch. In release 1.3 every macro led by 1.530 to 1.730 ns and none was moved. In release 1.4 seven macros fell short, at 1.402 to 1.486 ns, and were moved (``4_cts.log``):

::

   u_core.u_history.g_bank\[1\].u_bank.u_sram.u_macro: 75 input registers, lead 1.471 ns, clock pin moved by -0.039 ns
   u_core.u_history.g_bank\[3\].u_bank.u_sram.u_macro: 75 input registers, lead 1.420 ns, clock pin moved by -0.444 ns
   u_core.u_history.g_bank\[5\].u_bank.u_sram.u_macro: 75 input registers, lead 1.486 ns, clock pin moved by -0.502 ns

The moves of ``g_bank[3]`` and ``g_bank[5]`` put ``A_CLK`` on ``clkbuf_3_0__f__1437_``, the third level of the core tree, through a long wire. On placement estimates that wire gives a slow edge at the clock pin, and the macro's hold time on ``A_ADDR`` rose to 0.82 to 0.87 ns against 0.41 to 0.46 ns with sharp edges, which the lead of 0.74 ns at the fast corner did not cover. ``g_bank[1]`` moved only 0.039 ns, and at the tree stage its clock arrived at 1.144 ns at the fast corner, 0.33 to 0.40 ns ahead of its registers, short of the 0.42 ns that section SRAM clocks of the plan derives. On the final layout the cells on all three macros keep 0.22 to 0.94 ns of slack, so most would not be placed on sign-off's extraction, but repair never takes a hold cell out.

The tree stage of release 1.4 was run again on the release's placed database, changing one setting at a time (``flow/cts.tcl`` on ``3_place.odb``, hold cells counted on the tree stage database):

.. list-table::
   :header-rows: 1

   * - tree stage
     - clock buffers
     - macros moved
     - hold cells, at SRAM inputs
     - setup WNS func and shift, slow (ns)
   * - release 1.4 as built (reproduced)
     - 2,385
     - 7
     - 264, 58
     - +1.473, +0.419
   * - leaves at the libraries' slew aim
     - 2,581
     - 5
     - 341, 16
     - +1.582, +0.172
   * - insertion delay 1.7 ns, move below 1.5 ns
     - 2,445
     - 0
     - 255, 0
     - +1.815, +0.232

The leaf slew of 120 ps took the lead of seven macros under 1.5 ns and all 58 cells came with it, but on the same placement the libraries' aim still left five macros short and 16 cells on ``g_bank[1]`` and ``g_bank[11]``. The placement of release 1.4, with its spare cells and kept reset trees, therefore also narrows the builder's margin. The capture hold rule changes only how ``make hold-cells`` counts cells, and its SRAM input class is the same as in release 1.3, so it adds none. The cause common to every case is that the builder's own taps land within about 0.1 to 0.26 ns of the 1.5 ns aim, and the move after the tree that makes up the rest does not hold at the fast corner.

Fix
---

No fix can go into release 1.5, which changes metal and via layers alone, and the 58 cells stay. For the next full-mask release, the tree builder should get an insertion delay of 1.7 ns on ``A_CLK`` while the move after the tree keeps its 1.5 ns threshold, so that the builder taps every macro early enough itself. On release 1.4's placement that gives leads of 1.712 to 1.937 ns at the slow corner, moves no macro and places no hold cell at an SRAM input, for 60 more clock buffers (2,445 against 2,385).

Not checked
-----------

- The trial with 1.7 ns was taken to the tree stage only, on placement estimates. Routing, extraction, power and sign-off were not run on it, so its clock power and the input setup slack of the SRAMs at sign-off are not known.
- The leads at the slow corner are the flow's own figures from the tree stage; the slow corner was not timed on the extraction.
- The banks were not mapped to the plan's names (``e0`` to ``o5``).
- Release 1.3's tree stage was compared from its log alone, not timed again.
- No project script was added. A trace script of the kind of the hold cell report stalled on the full database and was replaced by a plain loop over the 58 cells.
