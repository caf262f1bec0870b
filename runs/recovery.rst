Area and power recovery after release 1.0
==========================================

Release 1.0 (run signoff-closure, commit 503e6f3) carried 2,984 hold cells and 7,904 tie cells. This record reads where they and the power come from on that layout, and judges each fix at the clock tree or the global route before the whole run signoff-1.1. The figures of 1.0 are taken from its final database with sign-off's extraction at the fast corner, unless a row says otherwise.

Power of release 1.0
--------------------

``make power-breakdown`` sorts sign-off's power of every instance (typical corner, the workload's activity) into groups. The groups are found from the nets: the clock network is every cell that drives a net reaching a Liberty clock pin, through buffers, inverters, the clock gates and the test clock multiplexers, and the repair, reset and scan enable buffers are those that are not in the synthesized netlist, sorted by what their trees drive.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - clock network
     - 4,072
     - 7.836
     - 6.727
     - 14.565
     - 22.1%
   * - registers
     - 10,428
     - 21.538
     - 0.360
     - 21.904
     - 33.3%
   * - SRAMs
     - 12
     - 16.843
     - 0.002
     - 16.850
     - 25.6%
   * - pads and bond pads
     - 138
     - 1.209
     - 8.811
     - 10.020
     - 15.2%
   * - repair buffers
     - 9,108
     - 0.235
     - 1.233
     - 1.470
     - 2.2%
   * - logic
     - 35,443
     - 0.248
     - 0.687
     - 0.939
     - 1.4%
   * - hold cells
     - 2,984
     - 0.034
     - 0.014
     - 0.048
     - 0.1%
   * - tie cells, reset and scan enable trees, physical cells
     - 217,151
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - total
     - 280,336
     -
     -
     - 65.798
     - sign-off 65.80

Leakage is 0.02 mW in all. Hold and tie cells draw almost nothing, so their recovery is one of area and wire, not power. Of the pads' 10.02 mW, 7.30 mW is the ``det_clk`` pad driving 10 pF at half the core clock, which the specification fixes.

A second power run with every register pin but the clock held still gives the part of the registers' power that the clock alone draws. Run in OpenROAD on sign-off's database, which counts as sign-off does, it is 20.26 mW of their 21.52 mW internal power; ``make power-breakdown`` runs it in the layout tool's own engine, which gives 10.60 mW of 11.56 mW. 5,598 registers change their output in under 1% of cycles, and their clock pins draw 13.30 mW as sign-off counts (6.79 mW in the layout tool's engine). Most of them are in the lanes (988 of 1,280), the crossbar (608 of 704), the sequencer and the 250 configuration registers. The leaf clock buffers draw 9.1 mW of the clock network's 14.6 mW.

Note that the layout tool's own power engine gives 55.81 mW for the same database and activity, and the whole 9.98 mW difference lies in the registers' clock pin power. The flip-flop's Liberty gives its clock pin seven conditional power groups and one without a condition, and the sign-off engine adds the unconditional group on top of the conditional ones. A count of the registers' clock toggles at 0.0108 pJ each gives 10.70 mW, near the lower figure. Which engine is right was not settled, and the sign-off figure is the one reported.

The largest share that the function does not need is therefore the clock of registers that hold their value, about 13 mW as sign-off counts it (6.8 mW by the other engine), with part of the leaf buffers that feed them. Its fix is clock gating of those register groups, which must be written in the RTL behind ``vfb_clock_gate``, because the specification puts clock gates behind wrappers in the hand-written RTL. Gating inserted by synthesis would not be, and the RTL is frozen for this revision. No fix is made in release 1.1. The saving is bounded by the 13 mW above and was not measured, since the enables' duty is not in the activity file.

Hold cells of release 1.0
-------------------------

For each hold cell the launching register was traced back through buffers and delay cells, and the clock arrivals of launch (early) and capture (late) were read at the fast corner in mode ``shift``:

- Scan shift (2,104 cells). 2,096 of them lie between two registers on different leaf clock buffers, none between registers on one leaf. The capture clock arrives 0.14 to 0.28 ns after the launch clock, read with the early and late derates on the whole clock path and before the common path is credited. In one such path, ``g_bank[7].write_data[28]`` into the scan input of ``read_data[28]``, the two clock paths part at the fifth buffer below the pad, 0.51 ns down the tree at the fast corner, and go on through the write and read data gates of the bank. The timer credits 0.074 ns of common path, and the capture clock still arrives 0.17 ns after the launch clock. The chains were stitched by location before the tree existed, so only about 2,230 of the 10,425 neighbours in the chains shared a leaf (2,231 on the same stitching in trial dev3).
- SRAM inputs (271 cells). All are on banks 10, 11 and 1 (and 3 cells on bank 0), on ``A_DIN`` and ``A_ADDR``. The write data registers sit behind their own clock gate, and the tree builder balanced that gated branch coarsely: on bank 10 they are clocked 3.48 to 3.54 ns, the macro at 3.02 ns and the read registers at 4.21 ns (slow corner). The macro led its read registers by 1.2 ns but its input registers by only 0.46 ns, which shrinks to about 0.1 ns at the fast corner, against the inputs' hold time of up to 0.41 ns.
- Capture and functional (844 cells). 151 lie on paths from the SPI registers to the grid table, where the SPI tree launches 0.26 ns ahead of the core's in mode ``shift``. About 640 lie between engine registers behind different clock gates, for example from ``g_cell[2].cell_hypothesis`` to ``emit_hypothesis``, where the launch and capture clocks part five levels below the root and the gated branches are five and two buffers deep. The rest are on the video crossing and the input pads.

Tie cells of release 1.0
------------------------

The layout held 7,904 tie cells, 6,200 ``sg13g2_tiehi`` and 1,704 ``sg13g2_tielo``. The figure of 5,508 that run signoff-closure gave counts only the tie cells inserted before global placement. Placement's design repair then replaced 469 buffers behind synthesis's constants by 2,424 more (RSZ-9912). 2,484 of the tie cells drive the SRAMs' unused BIST, mask and delay pins, 207 on each macro, and 5,420 drive logic inputs, most of them the reset pins of registers without a reset.

Trials
------

Each trial was built from synthesis in the working folder with the change named, and judged on ``build/pnr/hold_cells_<stage>.txt`` (placement estimates at the fast corner) at the tree and global-route stages, or on ``make hold-cells`` with sign-off's extraction of its final layout. 1.0's own databases were measured the same way. The columns count delay cells by the class of their endpoints, so a cell can count in two classes; "between trees" counts the data-pin cells whose tightest path starts on another clock tree than it ends on, which only mode ``shift`` times.

.. list-table::
   :header-rows: 1

   * - build, stage
     - change
     - all
     - scan shift
     - capture
     - SRAM inputs
     - functional
     - between trees
     - tie cells
   * - 1.0, tree
     - \-
     - 985
     - 714
     - 52
     - 204
     - 46
     - \-
     - 7,904
   * - 1.0, global route
     - \-
     - 2,261
     - 1,555
     - 521
     - 267
     - 105
     - \-
     - 7,904
   * - 1.0, final
     - \-
     - 2,984
     - 2,104
     - 697
     - 271
     - 147
     - 78
     - 7,904
   * - trial 1, tree
     - chains stitched again by leaf, SRAMs moved to lead their input registers by 1.0 ns, tie cells shared after placement's repair
     - 312
     - 63
     - 81
     - 149
     - 24
     - \-
     - 3,559
   * - dev1, global route
     - lead of 1.5 ns, tie cells shared only on logic inputs, decap cells
     - 400
     - 102
     - 197
     - 0
     - 104
     - \-
     - 3,517
   * - dev3, tree
     - dev1 with repeaters on the reset trees' trunks; the layout of run signoff-1.1
     - 96
     - 29
     - 36
     - 0
     - 33
     - 5
     - 3,517
   * - dev3, global route
     - as above
     - 346
     - 76
     - 224
     - 0
     - 48
     - 84
     - 3,517
   * - dev3, final
     - as above
     - 577
     - 115
     - 413
     - 0
     - 60
     - 88
     - 3,517
   * - dev5, global route
     - dev3 with the gated branches balanced against the main tree
     - 354
     - 66
     - 243
     - 0
     - 49
     - 88
     - 3,517
   * - dev6, final
     - dev3 with a hold margin of 0.05 ns ahead of the ECO
     - 729
     - 124
     - 524
     - 0
     - 90
     - 157
     - 3,517

The final layout of dev3 is byte for byte that of run signoff-1.1, whose DEF and GDS equal it.

Scan chains. Each chain keeps its registers, its head of other clocks' registers and its last register, and each run of one clock and edge in it is ordered again after the tree: groups under one parent clock buffer are walked in lanes as before, and within a group the leaves and their registers are taken nearest first. In dev3 neighbours on one leaf rose from 2,231 to 7,498, and under one parent buffer from 1,765 to 2,170. The chains' wire between neighbours grew from 255 to 310 mm. No lock-up latch was added, since the chains cross between trees only at their heads, three times in all (video, SPI and detection into the core's tree), and hold repair pads those three paths. The scan shift class fell from 2,104 to 115 cells, within the target of 210.

SRAM clocks. After the tree each macro is moved up its own tree, onto the buffer net whose arrival is nearest the target, until it leads the earliest register that drives its inputs by ``sram_clock_lead``. At 1.0 ns this left bank 3 and bank 0 short at the fast corner in trial 1 (149 cells, launch to capture -0.17 to -0.33 ns), so the lead is 1.5 ns, derived in NEATH-VFB design, section SRAM clocks. No SRAM input needs a hold cell on the final layout.

Tie cells, three attempts:

1. Shared right after global placement, before placement's repair. The repair then gave the 2,424 constants behind synthesis's buffers a tie cell each (RSZ-9912), about 3,540 tie cells at the tree stage.
2. Shared after placement's repair, on every tied input (trial 1): 1,493 tie cells after placement, but design repair at the tree stage split 502 shared nets again, every one that reached a macro pin and none that reached only reset pins, and 3,559 remained.
3. Shared after placement's repair on logic inputs only, macro pins keeping one each (dev1, dev3): 1,033 tie cells for the 5,420 logic inputs and 2,484 for the SRAM pins, 3,517 in all.

The target of 1,400 is not met. Design repair keeps one tie cell for each macro pin, and the 2,484 tied SRAM pins alone exceed the target. The logic inputs, at 5.2 inputs a tie cell, are within reach of the fanout limit of 8 only with a longer reach than the 30 um chosen.

Capture hold cells, three attempts:

1. Test clock multiplexers (trial at the tree stage). Each multiplexer's ``clk`` input was to move onto the main tree's net that brings its registers to the main tree's median in mode ``shift``. At the slow corner the video registers already lay within 0.05 ns of the core's and the SPI and detection registers 0.8 ns after them, so a later tap could only widen the spread, and the step was dropped.
2. Gated branches (dev5). After the tree, every clock gate whose registers lay more than 0.1 ns off the main tree's median was moved: up its tree when late, onto a nearby later net of the main tree when early. Only 14 of 199 branches lay that far off at the slow corner, 10 of them the SRAM data gates, and the count at global route rose from 224 to 243, so the step was dropped.
3. Hold margin (dev6). A margin of 0.05 ns ahead of the ECO, in place of 0.1 ns, left more to the ECO on sign-off's extraction, and the final count rose from 413 to 524.

The target of 348 is not met. The capture class counts every data-pin cell whose hold check in mode ``shift`` is tighter than in mode ``func``, by any amount. Inside the core's tree both modes time the same paths with the same clock, and a few picoseconds decide the class, so most of the 413 are paths between the reduction's gated branches (``g_cell[*].cell_*`` to ``emit_*``) and inside the sequencer, which need their cells in both modes. The cells between trees, which only mode ``shift`` times, are 88 (78 in release 1.0), most of them from the video crossing into the history and from the video input pads.

Recovery of the detection reset. The first layout with these changes (dev1) missed recovery by 2.725 ns after the ECO at ``det_data[0]``: the detection reset synchronizer stands 2.5 mm from its 23 loads, and the ECO's design repair added 13 buffers to the chain of about 40 that repair had strung along the tree's trunk. Moving the synchronizer to its loads made the asynchronous ``rst_n`` path 0.875 ns short at the tree stage instead, so that was dropped. The trees now get repeaters of the root's size every 600 um along the trunk (dev3). Design repair resizes them and takes some out again, the detection reset's one among them, so this is not a fix at the cause: on the layout of dev3 the path kept +0.94 ns of recovery slack at sign-off, where the ECO's repair happened to add fewer buffers, and it is the chip's worst setup path.
