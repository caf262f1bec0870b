NEATH-VFB integration notes
===========================

NEATH-VFB is one die in an 80-lead QFP with a 14 x 20 mm body, with 69 pads on its four edges. It is handed over as the chip GDS with seal ring and fill, together with the pad and bond list, the board timing sheet and the floorplan note below. The design itself is described in NEATH-VFB design, and the pins, registers and board requirements in NEATH-VFB interface. Figures come from the whole sign-off run from a clean checkout of commit 7aadc79 (run record signoff-1.1) unless a row or section names another run.

Release 1.6
-----------

Release 1.6 is built again from its RTL, with release 1.5's queue-full interrupt among the design's own cells, and needs a full set of masks (run record signoff-1.6). The pins, pad ring, bond list, outline, supply grid and clocks are those of release 1.5, and its software runs unchanged. What changes for the board, the software and the tester:

- The engine reset no longer holds up the ingest. While ``CTRL`` bit 1 is 1 the history takes and discards every line that arrives, and after the release it discards lines until the first window line of a scan, so records return in the sixth scan whose first window line arrives after the release (NEATH-VFB interface, section Resets). In release 1.5 and earlier, video during the reset filled the ingest queue, every later window line was dropped and counted with ``IRQ_STATUS.dropped``, and up to four stale lines were taken after the release. Software that cleared ``LINES_DROPPED`` and the dropped bit after an engine reset for that reason no longer needs to.
- ``REVISION`` reads ``0x0116``.
- ``irq`` reaches its pin at most 5.27 ns after the core clock's arrival at its register at the slow corner, within the 7.474 ns of NEATH-VFB interface, section Board timing, and the sheet below has a row for it.
- The board timing sheet below is taken again on release 1.6. In test mode ``scan_en`` now needs 6.64 ns before the falling edge of ``clk`` at the slow corner, against 3.86 ns in release 1.4, still inside the tester's window.
- The chains are stitched anew, with 2609, 2609, 2609 and 2606 registers, so every scan pattern changes (section Scan).
- The workload's core power is 43.45 mW as sign-off counts it (43.04 mW in release 1.5), and the static drop 0.32% on ``vdd`` and 0.26% on ``vss``. Every spare cell is free again. The hand-off views come from ``make views`` on the release 1.6 layout, and all twelve read-backs pass.

Release 1.5
-----------

Release 1.5 is the layout of release 1.4 with a change in its metal and via layers alone (run record signoff-1.5). No cell was added, removed, moved or resized, and the pins, pad ring, bond list, outline, supply grid and clocks are those of release 1.4. It takes 18 spare cells into use to add one interrupt source. What changes for the software and the tester:

- ``IRQ_STATUS`` bit 5 (queue full) is set at each ``clk`` edge that ends a cycle in which the engine offers a record to a full detection queue, outside the detection reset, and ``IRQ_ENABLE`` bit 5 passes it to ``irq``. It tells the host that it is holding up the engine, before ``IRQ_STATUS.dropped`` reports lost lines. A write of 1 during the wait leaves the bit set, so the host takes beats until the engine runs again and then clears it (NEATH-VFB interface, section Registers).
- ``REVISION`` reads ``0x0115``. Software for release 1.4 that writes 0 to unused bits sees ``irq`` as before, and must mask bit 5 when it reads ``IRQ_STATUS``. Releases 1.4 and older read 0 in bit 5 of both registers.
- The new registers ``irq_enable[5]`` and ``irq_status[5]`` joined chain 2, which now holds 2,610 registers and unloads after 2,609 shifts, so the patterns of chain 2 change (section Scan). The other chains are those of release 1.4.
- The board timing sheet below holds for release 1.5: ``make board-timing`` on its layout with sign-off's extraction is within 1 ps of release 1.4's on every line (run signoff-1.5).
- The workload's core power is 43.04 mW as sign-off counts it (43.03 mW in release 1.4), and the static drop 0.34% on ``vdd`` and 0.31% on ``vss``, as before. The hand-off views come from ``make eco-views`` on the release 1.5 layout, and all twelve read-backs pass.

Release 1.4
-----------

Release 1.4 is built again from its RTL as a base for later changes in metal and via layers alone (run record signoff-1.4). The pins, pad ring, bond list, outline, supply grid and clocks are those of release 1.3, and the software of release 1.3 runs unchanged. What changes for the board, the software and the tester:

- A read-only register ``REVISION`` at address ``0x0F`` reads ``0x0114``: part number ``0x01`` in bits 15 to 8 and the release, 1 and 4, in bits 7 to 0. Releases 1.0 to 1.3 read 0 there. A host that reads 0 has release 1.3 or older and must not rely on ``IRQ_STATUS`` bit 4, since it cannot tell release 1.1 from 1.2 and 1.3 (NEATH-VFB interface, section Registers). A later release made by a change to the metal and via layers alone gives its own value in bits 7 to 0.
- Every ``scan_out`` pin is 0 while ``test_mode`` is 0, whatever the chains hold. In test mode each pin shows the last register of its chain as before, through one gate more. In operation the four pads no longer switch their 10 pF, which sign-off's power of the workload confirms.
- The workload's core power is 43.03 mW as sign-off counts it (44.22 mW in release 1.3), and the static drop 0.34% on ``vdd`` and 0.31% on ``vss``.
- The board timing sheet and the floorplan note's paths below are taken again on release 1.4. In test mode ``scan_en`` now needs 3.86 ns before the falling edge of ``clk`` at the slow corner, against 8.65 ns in release 1.3, well inside the tester's window.
- The chains keep their lengths but not their members, so every scan pattern changes (section Scan). 302 spare registers stand outside the chains.
- The die holds 151 clusters of spare cells and the revision's tie cells, which a later change in metal can take into use. They draw leakage alone.

Release 1.3
-----------

Release 1.3 is built again from its RTL, with the record interrupt of release 1.2 folded in, 19 more clock gates, a clock tree with fuller leaves and the detection reset synchronizer placed beside its loads (run record signoff-1.3). The pins, pad ring, bond list, outline, supply grid, clocks and registers are those of release 1.2, and the software of release 1.2 runs unchanged. What changes for the board and the tester:

- The workload's core power falls from 66.34 mW to 44.22 mW as sign-off counts it, and the static drop to 0.35% on ``vdd`` and 0.26% on ``vss``. The pads' share falls by 2.3 mW because the last registers of two scan chains now hold still in mode func, so ``scan_out[1]`` and ``scan_out[3]`` no longer toggle into their 10 pF. The sign-off engine counts the flip-flops' clock pins twice (run record power-engines), so the true power of both releases is lower.
- The board timing sheet below is taken again on release 1.3. Every figure moves by less than 0.7 ns except the setup that ``scan_en`` needs before the falling edge of ``clk`` in test mode, 8.65 ns at the slow corner against 2.33 ns and 3.16 ns at the fast corner against 0.91 ns, since ``scan_en`` now also holds open the 19 new clock gates. The tester's window of 2 to 10 ns after the rising edge still meets it.
- The chains keep their lengths but not their members, so every scan pattern changes (section Scan).

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with one functional ECO: ``IRQ_STATUS`` bit 4, set each time a record's second beat is taken at the detection port, and its enable in ``IRQ_ENABLE`` bit 4 (NEATH-VFB interface, section Registers). Fourteen logic cells were added inside the floorplan's fence of the SPI target and the registers, in place of fill cells, seven gates left without loads were taken out, and 56 signal nets were routed again; no pad, pin, board net or supply changed and no other cell moved or changed size, and the outline, pad ring, bond list, clocks and supply grid are those of release 1.1 (run record signoff-1.2). What changes for the board and its software:

- ``irq`` has one more source. With ``IRQ_ENABLE`` bit 4 at 1 it rises two ``clk`` cycles after the rising edge of ``det_clk`` that takes a record's second beat. It stays an asynchronous level from the same pad, with no entry in the board timing sheet.
- Software written for release 1.1 must leave ``IRQ_ENABLE`` bit 4 at 0, or every record raises ``irq``; a host that uses the bit clears it before it reads ``RECORDS`` (NEATH-VFB interface, section Registers).
- Scan chain 3 is two registers longer (section Scan below). The tester's pattern for that chain changes; the other chains do not.

The board timing sheet, the pad and bond list, the power grid figures and the floorplan note below hold for release 1.2: the sheet's figures on the release 1.2 layout are within 1 ps of those given, the largest change being on ``spi_cs_n``, ``spi_mosi`` and ``scan_en``, and the workload power is 66.34 mW against 66.33 mW, with the same static drop (run record signoff-1.2). The hand-off views of release 1.2 come from ``make eco-views`` on the release 1.2 layout. Their abstract and mode constraints are the same files as those of release 1.1, and no arc at a pin of their timing models differs from 1.1's by more than 0.6 ps; the model's minimum period of ``clk`` at the slow corner is 5.4 ps longer (run record signoff-1.2, section Hand-off views).

Die
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - process
     - IHP SG13G2, signals on Metal1 to Metal5, supply grid on TopMetal1 and TopMetal2
   * - core supply (``vdd``)
     - 1.2 V, timed from 1.08 V to 1.32 V
   * - I/O supply (``iovdd``)
     - 3.3 V, timed from 3.0 V to 3.6 V
   * - die
     - 3428.16 x 2925.72 um
   * - core
     - 2667.84 x 2162.16 um (5558 sites by 572 rows), lower-left corner at (380.16, 381.78) um on the die, fixed at RTL freeze
   * - margin from core to die edge
     - 380.16 um west and east, 381.78 um south and north (60 um ring gap, 180 um pad ring, 70 um bond pads and 70 um for the seal ring, rounded up to whole sites and rows)
   * - process monitor keep-out
     - 400 x 400 um at the core's south-west corner, (380.16, 381.78) to (780.16, 781.78) um on the die, left empty for product test
   * - utilization
     - 51.9% at the start of placement (``make synth``, release 1.1), 53.3% after placement (``make check-floorplan``), 51.6% on the final database as sign-off counts it (run record signoff-1.3)
   * - static IR drop, worst rail
     - 4.19 mV (0.35%) on ``vdd`` and 3.16 mV (0.26%) on ``vss`` at the workload's 44.22 mW, fed at the six core supply pads of each rail (run record signoff-1.3; 36 mV allowed)

Pad and bond list
-----------------

Leads are numbered counter-clockwise seen from the top, from lead 1 at the north end of the west side. The west and east sides of the die face the package's long sides. Pads follow the lead order along each edge, and the 11 unused leads are left unconnected. The tables give the centre of each 70 x 70 um bond pad in die coordinates, with the origin at the die's south-west corner, as placed by ``make floorplan``. The pad ring is one supply group: its I/O supply rails run unbroken through the pads, fillers and corner cells, so the four ``iovdd`` and four ``iovss`` pads serve every signal pad, and the six ``vdd`` and six ``vss`` pads feed the core ring.

West side, leads 1 to 24, north to south. The four pads nearest the south corner lie beside the keep-out, and the video pads above it.

.. list-table::
   :header-rows: 1

   * - lead
     - pad
     - pad cell
     - x (um)
     - y (um)
   * - 1, 2
     - unused
     -
     -
     -
   * - 3
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 105
     - 2549
   * - 4
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 105
     - 2435
   * - 5
     - ``vid_data[7]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2321
   * - 6
     - ``vid_data[6]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2207
   * - 7
     - ``vid_data[5]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2093
   * - 8
     - ``vid_data[4]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1979
   * - 9
     - ``vid_data[3]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1865
   * - 10
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - 105
     - 1751
   * - 11
     - ``vid_clk``
     - ``sg13g2_IOPadIn``
     - 105
     - 1637
   * - 12
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - 105
     - 1523
   * - 13
     - ``vid_data[2]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1409
   * - 14
     - ``vid_data[1]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1295
   * - 15
     - ``vid_data[0]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1181
   * - 16
     - ``vid_valid``
     - ``sg13g2_IOPadIn``
     - 105
     - 1067
   * - 17
     - ``vid_sol``
     - ``sg13g2_IOPadIn``
     - 105
     - 953
   * - 18
     - ``vid_sos``
     - ``sg13g2_IOPadIn``
     - 105
     - 839
   * - 19
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 105
     - 724
   * - 20
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 105
     - 609
   * - 21
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 105
     - 493
   * - 22
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 105
     - 378
   * - 23, 24
     - unused
     -
     -
     -

South side, leads 25 to 40, west to east. The two supply pads lie beside the keep-out, and the test pads east of it.

.. list-table::
   :header-rows: 1

   * - lead
     - pad
     - pad cell
     - x (um)
     - y (um)
   * - 25, 26
     - unused
     -
     -
     -
   * - 27
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 435
     - 105
   * - 28
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 665
     - 105
   * - 29
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 897
     - 105
   * - 30
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1129
     - 105
   * - 31
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - 1362
     - 105
   * - 32
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - 1595
     - 105
   * - 33
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - 1828
     - 105
   * - 34
     - ``scan_in[3]``
     - ``sg13g2_IOPadIn``
     - 2061
     - 105
   * - 35
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2293
     - 105
   * - 36
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2526
     - 105
   * - 37
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2759
     - 105
   * - 38
     - ``scan_out[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2992
     - 105
   * - 39, 40
     - unused
     -
     -
     -

East side, leads 41 to 64, south to north. Every detection output is within five pads of an I/O supply pad.

.. list-table::
   :header-rows: 1

   * - lead
     - pad
     - pad cell
     - x (um)
     - y (um)
   * - 41
     - ``det_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 368
   * - 42
     - ``det_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 463
   * - 43
     - ``det_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 558
   * - 44
     - ``det_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 653
   * - 45
     - ``det_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 749
   * - 46
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - 3323
     - 844
   * - 47
     - ``det_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 939
   * - 48
     - ``det_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1034
   * - 49
     - ``det_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1130
   * - 50
     - ``det_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1225
   * - 51
     - ``det_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1320
   * - 52
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - 3323
     - 1415
   * - 53
     - ``det_valid``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1510
   * - 54
     - ``det_last``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1606
   * - 55
     - ``det_clk``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1701
   * - 56
     - ``det_ready``
     - ``sg13g2_IOPadIn``
     - 3323
     - 1796
   * - 57
     - ``det_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 1891
   * - 58
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - 3323
     - 1987
   * - 59
     - ``det_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 2082
   * - 60
     - ``det_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 2177
   * - 61
     - ``det_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 2272
   * - 62
     - ``det_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 2368
   * - 63
     - ``det_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 3323
     - 2463
   * - 64
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - 3323
     - 2558

North side, leads 65 to 80, east to west. The clock enters near the middle.

.. list-table::
   :header-rows: 1

   * - lead
     - pad
     - pad cell
     - x (um)
     - y (um)
   * - 65
     - unused
     -
     -
     -
   * - 66
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 3001
     - 2820
   * - 67
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 2786
     - 2820
   * - 68
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 2572
     - 2820
   * - 69
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - 2358
     - 2820
   * - 70
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 2143
     - 2820
   * - 71
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - 1929
     - 2820
   * - 72
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 1714
     - 2820
   * - 73
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - 1500
     - 2820
   * - 74
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 1285
     - 2820
   * - 75
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 1071
     - 2820
   * - 76
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - 856
     - 2820
   * - 77
     - ``vss``
     - ``sg13g2_IOPadVss``
     - 642
     - 2820
   * - 78
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - 427
     - 2820
   * - 79, 80
     - unused
     -
     -
     -

Board timing sheet
------------------

The board's side of each interface is given in NEATH-VFB interface, section Board timing. The table gives the chip's side at its pins, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with every output driving 10 pF. The figures come from ``make board-timing`` on the final database of release 1.6 with sign-off's extraction (run record signoff-1.6, commit aaf699b; the ``irq`` row from the report of commit ca16313 on the same build), which writes each figure with the slack and constraint that it comes from. They include the clock uncertainty, the 5% derates and the board's driving cell, all counted against the chip. Inputs give the setup needed before the capturing edge and the hold needed after the launching edge; outputs give the earliest and latest change after the reference edge.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - chip figure
     - slow
     - fast
   * - ``vid_data``, ``vid_valid``, ``vid_sol``, ``vid_sos``
     - ``vid_clk`` rising
     - setup / hold needed at the pins (a negative hold is none)
     - 1.646 / 0.351 ns
     - 0.792 / 0.217 ns
   * - ``det_data``, ``det_valid``, ``det_last``
     - ``det_clk`` rising
     - earliest / latest change after the edge
     - 7.972 / 9.935 ns
     - 8.028 / 9.205 ns
   * - ``det_ready``
     - ``det_clk`` rising
     - setup / hold needed at the pins (a negative hold is none)
     - 8.657 / -6.666 ns
     - 3.791 / -2.808 ns
   * - ``spi_miso``
     - ``spi_sck`` falling
     - earliest / latest change after the edge
     - 6.219 / 7.482 ns
     - 2.394 / 3.328 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck`` rising
     - setup / hold needed at the pins; the setup is ``spi_cs_n``'s before the falling edge at 25 ns, and a negative hold is none
     - 2.508 / -0.532 ns
     - 1.079 / -0.174 ns
   * - ``scan_in``, ``scan_en``
     - ``clk`` rising, test mode
     - setup / hold needed at the pins; the setup is ``scan_en``'s before the falling edge at 20 ns
     - 6.642 / 1.024 ns
     - 2.588 / 0.507 ns
   * - ``scan_out``
     - ``clk`` rising, test mode
     - earliest / latest change after the edge
     - 7.477 / 10.329 ns
     - 2.952 / 4.420 ns
   * - ``irq``
     - ``clk`` at its register's clock pin
     - arrival at the pin, against the bound of 7.474 ns
     - 5.273 ns
     - 2.244 ns

Every figure lies inside the board's window of NEATH-VFB interface, section Board timing. The ``det_*`` outputs change 8.0 to 9.9 ns after the rising edge of ``det_clk`` at the pins, which leaves the host 7.0 ns of setup and 8.0 ns of hold at 59 MHz, against its 4 ns and 2 ns with 0.5 ns of board skew. ``spi_miso`` is valid 7.5 ns after the falling edge of ``spi_sck`` at the slow corner, against 20 ns. In test mode ``scan_en`` must reach the pin 6.64 ns before the falling edge of ``clk`` at the slow corner, 13.36 ns after the rising edge at 25 MHz, which the tester's window of 2 to 10 ns meets with 3.36 ns to spare (3.86 ns needed in release 1.4). ``scan_out`` changes 7.5 to 10.3 ns after the rising edge of ``clk`` in test mode, through the gate that holds it at 0 outside test mode, against the strobe 10 ns before the next edge. ``irq`` is sampled asynchronously and reaches its pin 5.27 ns after the core clock's arrival at its register at the slow corner, within the 7.474 ns that the interface gives.

``det_clk`` runs at half the ``clk`` rate, 59 MHz at a 118 MHz ``clk``, is held low while ``rst_n`` is low and toggles from the third rising edge of ``clk`` after ``rst_n`` rises.

Simultaneous switching of the 19 detection outputs against their four I/O supply pads has not been analyzed, and neither have the bond wire lengths of the package.

Power grid
~~~~~~~~~~

The core grid has a ring of 20 um TopMetal1 and TopMetal2 around the core, Metal1 rails along the rows, TopMetal1 straps of 6 um every 100 um and TopMetal2 straps of 10 um every 100 um, with Metal5 straps over the SRAMs' supply bars, fed by the six ``vdd`` and six ``vss`` pads. At the workload's 66.33 mW the static drop is 6.13 mV (0.51%) on ``vdd`` and 4.85 mV (0.40%) on ``vss``, against 3% (run record signoff-1.1). Every segment and via of both nets carries less than its DC current limit in the technology LEF, the highest share being 3.83 of 15 mA/um on a TopMetal1 strap of ``vss`` and 0.30 of 1 mA/um on Metal1 (``make dc-current``, 1,426,243 segments and vias).

Notes for the board and the package
-----------------------------------

- ``spi_miso`` is driven at all times by a push-pull pad (``sg13g2_IOPadOut16mA``), at 0 while ``spi_cs_n`` is high in operation. A board that puts several SPI targets on one MISO line must add its own three-state buffer enabled by ``spi_cs_n``, because no three-state pad of the PDK is characterized for the 10 pF load. With ``test_mode`` at 1, ``spi_miso`` follows the SPI target's output register whatever ``spi_cs_n`` is.
- The keep-out at the core's south-west corner, (380.16, 381.78) to (780.16, 781.78) um on the die, holds no cell, wire, grid strap or fill, on every layer. Product test places the process monitor there, and the chip GDS leaves it empty.
- Every SRAM keeps a halo of 2.4 um beside its long edges and one row (3.78 um) above and below, in which no standard cell stands. It follows from the PDK's well rules (NEATH-VFB design, section SRAM halo) and matters only to a change of the layout.
- ``det_clk`` is low while ``rst_n`` is low, and ``irq`` is an asynchronous level whose delay the last row of the sheet above bounds.
- The timing models of the hand-off views (``make views``) leave out the bounds given to the clock crossings and ``irq``, so a package or board timer sees those paths tighter than the chip's own sign-off did, and the models have no arc at ``det_clk``, whose timing the sheet above gives.

Scan
----

The tester holds ``test_mode`` at 1 and shifts all four chains at once at 25 MHz. The window in which ``scan_in`` and ``scan_en`` may change and the strobe of ``scan_out`` are given in NEATH-VFB interface, section Board timing. A bit applied after a rising edge of ``clk`` appears at ``scan_out`` after the number of rising edges in the last column. That is the chain's length, less one for a chain whose scan-in end holds falling-edge registers, however many it holds.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` lead
     - ``scan_out`` lead
     - registers
     - falling-edge registers at the scan-in end
     - shifts from ``scan_in`` to ``scan_out``
   * - 0
     - 31
     - 35
     - 2609
     - 0
     - 2609
   * - 1
     - 32
     - 36
     - 2609
     - 0
     - 2609
   * - 2
     - 33
     - 37
     - 2609
     - 1
     - 2608
   * - 3
     - 34
     - 38
     - 2606
     - 22
     - 2605

The figures are those of the release 1.6 netlist of run signoff-1.6, checked by the scan shift simulation on that netlist, which unloaded every chain and compared ``spi_miso`` at every shift. Release 1.6 is placed and stitched anew, so its chains have other members than those of release 1.5 (2608, 2608, 2610 and 2607 registers), and the tester's patterns for all four chains change. Each chain ends on a gate that passes its last register only while ``test_mode`` is 1, which adds no shift, and the 302 spare registers stand outside the chains with their scan pins tied.

Floorplan note
--------------

The twelve SRAMs stand in six columns of two, three on each side of the core, with their pins facing the centre. The table gives each macro's lower-left corner in core coordinates as placed by ``make floorplan``. The core's lower-left corner is at (380.16, 381.78) um on the die.

.. list-table::
   :header-rows: 1

   * - bank
     - slot, words
     - x (um)
     - y (um)
     - orientation
   * - ``e0``
     - 0, even
     - 0
     - 1247.40
     - R90
   * - ``o0``
     - 0, odd
     - 0
     - 442.26
     - R90
   * - ``e1``
     - 1, even
     - 261.12
     - 1247.40
     - R90
   * - ``o1``
     - 1, odd
     - 261.12
     - 442.26
     - R90
   * - ``e2``
     - 2, even
     - 522.24
     - 1247.40
     - R90
   * - ``o2``
     - 2, odd
     - 522.24
     - 442.26
     - R90
   * - ``e3``
     - 3, even
     - 1954.56
     - 1247.40
     - R270
   * - ``o3``
     - 3, odd
     - 1954.56
     - 442.26
     - R270
   * - ``e4``
     - 4, even
     - 2215.68
     - 1247.40
     - R270
   * - ``o4``
     - 4, odd
     - 2215.68
     - 442.26
     - R270
   * - ``e5``
     - 5, even
     - 2476.32
     - 1247.40
     - R270
   * - ``o5``
     - 5, odd
     - 2476.32
     - 442.26
     - R270

Each bank's registers sit in a 60 um channel on the pin side of its macro, and each read and write data register is placed beside its own SRAM pin. No standard cell stands within 2.4 um of a macro's long edges or one row (3.78 um) of its ends. The 400 x 400 um keep-out at the core's south-west corner holds no cell, wire, strap or fill. The logic of the engine fills the centre strip from x = 773.58 um to 1894.56 um, where the placer puts the four lanes two by two around the crossbar.

The farthest bank from the age registers near the core's centre is ``e0``, whose read-data registers at the top of the west outer channel are about 2.1 mm away, with ``o0`` beside it. The figures below come from ``make bank-paths`` on the final database of release 1.4 with sign-off's extraction (run record signoff-1.4, commit 2b02bdf).

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - setup slack, read-data register to age register, slow corner
     - +4.897 ns for ``e0`` and +4.392 ns for ``o0``
   * - setup slack into the address register, slow corner
     - +5.016 ns for ``e0`` and +4.619 ns for ``o0``, both from the history's write path
   * - SRAM read into the read-data register, slow corner
     - +2.356 ns for ``e0`` and +2.317 ns for ``o0``, with the macro clocked at least 1.5 ns ahead of the registers on its inputs and each register beside its pin
   * - hold slack of the same paths, fast corner
     - +0.299, +0.423 and +1.634 ns for ``e0``'s read, address and SRAM paths, +0.354, +0.370 and +1.634 ns for ``o0``'s; the whole chip's worst hold slack is +0.098 ns (run record signoff-1.4)
   * - bank address to lane input, every bank
     - 5 cycles for each of the twelve banks, on the RTL (``make latency``) and on the final netlist (``make latency-netlist`` with ``LATENCY_NETLIST=build/pnr/6_final.v``)
   * - utilization after placement
     - 53.4% with scan registers, tie cells and repair buffers, and 54.3% with the 0.053 mm2 of spare cells (``make check-floorplan``, run record signoff-1.4)
