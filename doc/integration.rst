NEATH-VFB integration notes
===========================

NEATH-VFB is one die in an 80-lead QFP with a 14 x 20 mm body, with 69 pads on its four edges. It is handed over as the chip GDS with seal ring and fill, together with the pad and bond list, the board timing sheet and the floorplan note below. The design itself is described in NEATH-VFB design, and the pins, registers and board requirements in NEATH-VFB interface. Figures that need a layout or a timing run are marked "not yet measured".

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
   * - core
     - 2350.08 x 2162.16 um (4,896 sites by 572 rows) for the first outline, to be set from trial synthesis
   * - die
     - core plus 380 um on each side (60 um ring gap, 180 um pad ring, 70 um bond pads, 70 um for the seal ring), about 3110 x 2926 um for the first outline, to be set from trial synthesis
   * - process monitor keep-out
     - 400 x 400 um at the core's south-west corner, left empty for product test
   * - utilization at the start of placement
     - not yet measured (52% planned)
   * - static IR drop, worst rail
     - not yet measured (36 mV allowed)

Pad and bond list
-----------------

Leads are numbered counter-clockwise seen from the top, from lead 1 at the north end of the west side. The west and east sides of the die face the package's long sides. Pads follow the lead order along each edge, and unused leads are left unconnected. Input pads are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, ``spi_miso`` is ``sg13g2_IOPadTriOut16mA``, and the supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The die pad coordinates are not yet measured.

West side, leads 1 to 24, north to south. The four pads nearest the south corner lie beside the keep-out, and the video pads above it.

.. list-table::
   :header-rows: 1

   * - leads
     - pads
   * - 1, 2
     - unused
   * - 3, 4
     - ``vss``, ``vdd``
   * - 5 to 9
     - ``vid_data[7]`` to ``vid_data[3]``
   * - 10, 11, 12
     - ``iovss``, ``vid_clk``, ``iovdd``
   * - 13, 14, 15
     - ``vid_data[2]``, ``vid_data[1]``, ``vid_data[0]``
   * - 16, 17, 18
     - ``vid_valid``, ``vid_sol``, ``vid_sos``
   * - 19 to 22
     - ``vss``, ``vdd``, ``vss``, ``vdd``
   * - 23, 24
     - unused

South side, leads 25 to 40, west to east. The two supply pads lie beside the keep-out, and the test pads east of it.

.. list-table::
   :header-rows: 1

   * - leads
     - pads
   * - 25, 26
     - unused
   * - 27, 28
     - ``vdd``, ``vss``
   * - 29, 30
     - ``test_mode``, ``scan_en``
   * - 31 to 34
     - ``scan_in[0]`` to ``scan_in[3]``
   * - 35 to 38
     - ``scan_out[0]`` to ``scan_out[3]``
   * - 39, 40
     - unused

East side, leads 41 to 64, south to north. Every detection output is within five pads of an I/O supply pad.

.. list-table::
   :header-rows: 1

   * - leads
     - pads
   * - 41 to 45
     - ``det_data[0]`` to ``det_data[4]``
   * - 46
     - ``iovdd``
   * - 47 to 51
     - ``det_data[5]`` to ``det_data[9]``
   * - 52
     - ``iovss``
   * - 53 to 56
     - ``det_valid``, ``det_last``, ``det_clk``, ``det_ready``
   * - 57
     - ``det_data[10]``
   * - 58
     - ``iovdd``
   * - 59 to 63
     - ``det_data[11]`` to ``det_data[15]``
   * - 64
     - ``iovss``

North side, leads 65 to 80, east to west. The clock enters near the middle.

.. list-table::
   :header-rows: 1

   * - leads
     - pads
   * - 65
     - unused
   * - 66, 67
     - ``vss``, ``vdd``
   * - 68, 69, 70
     - ``rst_n``, ``irq``, ``spi_miso``
   * - 71, 72, 73
     - ``iovss``, ``clk``, ``iovdd``
   * - 74, 75, 76
     - ``spi_mosi``, ``spi_cs_n``, ``spi_sck``
   * - 77, 78
     - ``vss``, ``vdd``
   * - 79, 80
     - unused

Board timing sheet
------------------

The board's side of each interface is given in NEATH-VFB interface, section Board timing. The table gives the chip's side at its pins, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with every output driving 10 pF.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - chip figure
     - slow
     - fast
   * - ``vid_data``, ``vid_valid``, ``vid_sol``, ``vid_sos``
     - ``vid_clk`` rising
     - setup and hold needed at the pins
     - not yet measured
     - not yet measured
   * - ``det_data``, ``det_valid``, ``det_last``
     - ``det_clk`` rising
     - earliest and latest change after the edge, about half a period (8.474 ns) plus ``D``, the data path's delay beyond the ``det_clk`` path (NEATH-VFB design, Detection port timing)
     - not yet measured
     - not yet measured
   * - ``det_ready``
     - ``det_clk`` rising
     - setup and hold needed at the pins
     - not yet measured
     - not yet measured
   * - ``spi_miso``
     - ``spi_sck`` falling
     - clock to output, planned about 6.5 ns at the slow corner
     - not yet measured
     - not yet measured
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck`` rising
     - setup and hold needed at the pins
     - not yet measured
     - not yet measured
   * - ``scan_in``, ``scan_en``
     - ``clk`` rising, test mode
     - setup and hold needed at the pins
     - not yet measured
     - not yet measured
   * - ``scan_out``
     - ``clk`` rising, test mode
     - clock to output
     - not yet measured
     - not yet measured

``det_clk`` runs at half the ``clk`` rate, 59 MHz at a 118 MHz ``clk``. It is low while ``rst_n`` is low (NEATH-VFB design review, row D5). The scan input timing may still change (NEATH-VFB design review, row D2).

Simultaneous switching of the 19 detection outputs against their four I/O supply pads has not been analyzed, and neither have the bond wire lengths of the package.

Floorplan note
--------------

The twelve SRAMs stand in six columns of two, three on each side of the core, with their pins facing the centre. The table gives each macro's lower-left corner in core coordinates for the first outline (W = 2350 um), with the east columns' x to be set from trial synthesis. The placed positions are not yet measured.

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
     - 1244.48
     - R90
   * - ``o0``
     - 0, odd
     - 0
     - 440
     - R90
   * - ``e1``
     - 1, even
     - 261
     - 1244.48
     - R90
   * - ``o1``
     - 1, odd
     - 261
     - 440
     - R90
   * - ``e2``
     - 2, even
     - 522
     - 1244.48
     - R90
   * - ``o2``
     - 2, odd
     - 522
     - 440
     - R90
   * - ``e3``
     - 3, even
     - W - 713 (1637)
     - 1244.48
     - R270
   * - ``o3``
     - 3, odd
     - W - 713 (1637)
     - 440
     - R270
   * - ``e4``
     - 4, even
     - W - 452 (1898)
     - 1244.48
     - R270
   * - ``o4``
     - 4, odd
     - W - 452 (1898)
     - 440
     - R270
   * - ``e5``
     - 5, even
     - W - 191.34 (2158.66)
     - 1244.48
     - R270
   * - ``o5``
     - 5, odd
     - W - 191.34 (2158.66)
     - 440
     - R270

The farthest banks from the age registers at the core's centre are ``e0`` and ``e5``, whose read registers at the top of the outer channels are about 1.9 mm away. The read path from them (S3 to S4) has 6.2 ns for its wire in the budget.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - setup slack of the farthest bank's read path, slow corner
     - not yet measured
   * - hold slack of the same path, fast corner
     - not yet measured
   * - bank address to lane input, every bank
     - not yet measured (5 cycles planned)
   * - utilization after placement
     - not yet measured
