NEATH-VFB design
================

NEATH-VFB is a velocity-filter-bank scan correlator for marine radar. It sits between the receiver's digitizer and the display processor, quantizes the video inside a guard-zone window of 256 azimuth lines by 128 range cells, keeps the last six scans in twelve 512x64 SRAMs, and scores up to 128 constant-velocity hypotheses for each cell of a new line. A cell whose best score reaches a programmed threshold leaves the chip as a 32-bit detection record.

The chip is built in IHP SG13G2 with a core clock of 118 MHz (8.474 ns) at the slow corner. It is signed off and laid out flat as one level, ``neath_vfb``, which holds the pad ring and one ``vfb_core``. The four lanes share a 640-bit age bus and feed one reduction, so a partition boundary would cut the widest bus of the design.

The sizing parameter ``LANES`` is the number of hypotheses scored per cycle, and it is 4. The specification allows 3 to 6, chosen once trial synthesis gives the area, and its cell count of about 31,000 is an estimate. Trial synthesis gave 49,601 cells at three lanes and 52,011 at four (run record lanes, ``runs/lanes.rst``, with the table for every count). Three lanes would take 172 cycles for a 128-hypothesis pass, against the locked goal of 128, so four lanes is the count used. The plan's estimate is therefore about 52,000 cells at four lanes, by unit as below (``build/synth/units.txt`` at commit a9efbca, run lanes). The locked limits plan 62,000 cells, which the size check holds the netlist to.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - four lanes (adder trees and range shifters)
     - 21,109
   * - grid table (128 entries, 2,048 registers)
     - 6,422
   * - slot-to-age crossbar
     - 5,536
   * - reduction
     - 5,090
   * - sequencer
     - 4,065
   * - video FIFO
     - 2,218
   * - twelve bank wrappers
     - 2,112
   * - video ingest
     - 1,331
   * - history and newest-line register
     - 1,273
   * - registers
     - 1,239
   * - detection port
     - 691
   * - engine glue
     - 531
   * - SPI target
     - 169
   * - core in all
     - 51,937

The four lanes and the grid table alone are over half the estimate of 31,000. That figure matches a design with about 5,000 registers, while the plan's pipeline, grid table and history need about 10,400.

Pins, registers, records and the behaviour seen at the ports are specified in NEATH-VFB interface. This document does not repeat them, and where the two differ the interface applies.

Function
--------

Window and quantizing
~~~~~~~~~~~~~~~~~~~~~

The ingest takes 8-bit samples on ``vid_clk``, keeps those inside the window, quantizes each to 2 bits against three thresholds and packs 32 cells into a 64-bit word. A window line is therefore four words. The window, the quantizing rule and the packing are given in NEATH-VFB interface, section Video ingest.

Scan history
~~~~~~~~~~~~

Six scans are kept in six slots. Slot ``s`` (0 to 5) is bank ``e<s>`` for the even words of a line and bank ``o<s>`` for the odd words. Word ``w`` of window line ``a`` is at address ``2a + (w >> 1)`` of the bank of its parity, and a 512-entry bank holds 256 lines of two words. Because two adjacent words are always one even and one odd word, one cycle reads any word pair of a scan.

.. list-table::
   :header-rows: 1

   * - banks
     - slot
     - words of a line
     - address of word ``w`` of line ``a``
   * - ``e0`` to ``e5``
     - 0 to 5
     - 0 and 2
     - ``2a + (w >> 1)``
   * - ``o0`` to ``o5``
     - 0 to 5
     - 1 and 3
     - ``2a + (w >> 1)``

The newest scan is written into the slot that held the oldest. With ``n`` the newest slot, age ``k`` is held in slot ``(n - k) mod 6``. Only the newest slot is written and only the five older slots are read, and a single-port macro does not see a read and a write in one cycle. The one place where the two could meet, at a scan boundary, is resolved by the write path waiting (see Scan boundary and valid slots).

Hypotheses and groups
~~~~~~~~~~~~~~~~~~~~~

The grid table holds 128 entries, each an azimuth and a range velocity in quarter lines and quarter cells a scan. A pass scores the newest line against the first ``H`` entries, in groups of ``LANES`` entries, one group a cycle. The members of a group share one azimuth line and one pair of adjacent words of each older scan. Each cycle therefore reads ten words, one pair from each of the five older scans. Each lane then has its own range shift within the pair. The group rule, the rounding of offsets to whole lines and cells, and the score are given in NEATH-VFB interface, section Hypotheses. The sequencer checks the rule for each lane and age, masks a lane whose window leaves the pair, and sets the sticky grid error.

Quarter-cell velocities let a full grid meet the rule. Of the 64 groups of four adjacent range velocities that begin at a multiple of four quarter cells, 56 are valid with any single azimuth velocity. The other eight, which begin at ``4m`` quarter cells for ``m`` = -26, -13, -11, -7, 6, 19, 21 and 25, cross a word boundary at age 3 or age 5. For example ``vr`` = 24 to 27 gives age-5 offsets of 30, 31, 33 and 34 cells, which straddle cell 32. A 128-hypothesis grid takes its 32 groups from the 56 valid ones (NEATH-VFB design review, row D1).

Lanes and scores
~~~~~~~~~~~~~~~~

Each lane has five range shifters, one for each older age, which cut the lane's 32-cell window out of the age's word pair, and 32 adder trees, which sum the six 2-bit cells of ages 0 to 5 into a score of 0 to 18. Lines and cells outside the window read as zero.

Reduction and records
~~~~~~~~~~~~~~~~~~~~~

The reduction keeps the best score and its hypothesis for each of the 32 cells of a segment, over the lanes and groups of the pass. A later hypothesis replaces the kept one only with a higher score, and within a group the lower lane wins a tie. Because groups are issued in entry order, the kept hypothesis is the lowest one that reaches the best score. At the end of a segment the 32 results move to the emit buffer, which puts a record for each cell whose score reaches ``DET_THRESH`` into the detection queue. The record is given in NEATH-VFB interface, section Scores and records.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``vfb_video_ingest``
     - ``clk_vid``
     - window gating, quantizing, packing, line completion, the queue entry fields
   * - ``vfb_async_fifo``
     - ``clk_vid`` to ``clk_core``
     - the ingest queue of four line slots, with Gray line pointers
   * - ``vfb_history``
     - ``clk_core``
     - slot rotation, age map, valid bits, scan number, zero fill, newest-line register, write path, the twelve ``vfb_bank``
   * - ``vfb_bank``
     - ``clk_core``
     - ``vfb_sram`` around ``RM_IHPSG13_1P_512x64_c2_bm_bist``, with its address, control and write-data register and its read-data register beside the macro
   * - ``vfb_sequencer``
     - ``clk_core``
     - group issue, each age's line and word pair, lane shifts and masks, the segment-start rule
   * - ``vfb_grid_table``
     - ``clk_core``
     - 128 entries of 16 bits, written over SPI while the engine is stopped
   * - ``vfb_crossbar``
     - ``clk_core``
     - slot-to-age select of the ten read words
   * - ``vfb_lane`` (``LANES`` of them)
     - ``clk_core``
     - five ``vfb_range_shift`` and 32 six-input adder trees
   * - ``vfb_reduce``
     - ``clk_core``
     - best score and hypothesis per cell, emit buffer
   * - ``vfb_det_out``
     - ``clk_core``, ``clk_det``
     - detection queue, two-beat output with valid, last and ready
   * - ``vfb_spi_target``, ``vfb_regs``
     - ``clk_spi``, ``clk_core``
     - mode-0 SPI target, configuration and status registers, interrupt
   * - ``vfb_sync``, ``vfb_reset_sync``, ``vfb_clock_gate``, ``vfb_clock_mux``
     - any
     - synchronizers, reset synchronizers, ``sg13g2_slgcp_1`` clock gates, test clock select

Pipeline
--------

A pass reads the older scans through a fixed six-stage schedule. Each stage ends at the rising ``clk_core`` edge of the same number, counted from the edge that loads the sequencer's address register.

.. list-table::
   :header-rows: 1

   * - stage
     - register at the end of the stage
     - place
     - work in the stage
   * - S0
     - sequencer address register
     - centre
     - group's line, word pair, shifts and masks
   * - S1
     - bank address and control register
     - channel beside each macro
     - wire from the centre to the bank
   * - S2
     - SRAM input latch
     - macro
     - address setup at the macro
   * - S3
     - read-data register
     - channel beside the macro
     - SRAM access, about 6.45 ns at the slow corner
   * - S4
     - age register
     - centre
     - wire from the bank to the centre, slot-to-age select
   * - S5
     - lane input register
     - lanes
     - range shift, age 0 from the newest-line register

The bank-address-to-lane-input latency is counted from the edge at which S0 takes a group to the edge at which S5 takes that group's data. It is five cycles for every bank, and the latency simulation measures it for each of the twelve banks. The adder trees and the reduction follow S5 in further stages, as many as timing needs.

For each of the four segments of the line the sequencer issues ``G = ceil(H / LANES)`` groups, one a cycle, with no bubble between segments. A pass therefore takes ``4 * G`` cycles, which is 128 at four lanes and the full grid, as long as the host is ready, each segment has at least 10 groups (``H`` of 37 or more) and the pass sends at most 8 records. More records can lengthen it. A group takes 10 cycles from issue to the reduction, and a segment starts only once the segment before the previous one has been queued (see Detections), so a smaller grid leaves gaps between segments. Idle lanes of the last group are masked. A line gets a pass if ``CTRL.run`` is 1 and ``H`` is not 0 when the engine takes it, once its four words are in the newest-line register and the previous pass has left the lanes. A line taken while run is 0 gets none.

Newest line
~~~~~~~~~~~

Age 0 does not come from the SRAMs, because the newest slot is the one being written. ``vfb_history`` keeps the newest line in a four-word register. The write path loads word ``w`` into it together with the SRAM write, and the register gives word ``w`` to all lanes at S5 for the groups of segment ``w``.

Word ``w`` of the next line may replace the register's word ``w`` only after the last group of segment ``w`` of the current pass has passed S5. The engine signals this release to the write path for each word. Until the release the write path holds the word and the ingest queue buffers what follows. Releasing at S0 instead would let the next line overwrite a word that the last groups of the segment still need five cycles later. Zero-filled lines are written to the SRAMs only and do not load the register.

Line completion
~~~~~~~~~~~~~~~

The ingest closes each window line at cell 127, at the next line start or at the next scan start, whichever comes first. It pads the open word with zeros, sends any missing words as zeros and counts the line in ``SHORT_LINES``. Each window line that started therefore yields four words and gets a pass.

The ingest queue holds four line slots of four words. The ingest writes each word into the slot of its line as the word fills, and the write pointer moves once per line, when the line closes. The slot keeps the number of words written, and the read side gives zeros for the words past it, so padding a short line takes no write cycle. The read pointer moves when the fourth word of a slot has been taken. A window line is accepted at its start only when a slot is free, and is otherwise dropped whole. Room is therefore counted in whole lines, and no line can owe words to the queue (NEATH-VFB design review, row D7).

Scan boundary and valid slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line slot holds the window line, the ``starts`` count and the ``clear`` flag once, with its words. The history takes the slot word by word, and each word carries the fields that the history needs to place it and to find scan boundaries. ``starts`` and ``clear`` are given with word 0 only.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``data``
     - 64
     - 32 quantized cells
   * - ``line``
     - 8
     - window line ``a``
   * - ``word``
     - 2
     - word ``w`` of the line
   * - ``starts``
     - 2
     - scan starts since the previous line written, saturating at 2
   * - ``clear``
     - 1
     - first line of a scan that uses new settings or that follows an ingest reset

Lines that did not arrive are written as zeros, two words a cycle, with no pass and no records. This covers lines skipped or dropped within a scan and the lines after the last one received when the next scan starts early. When a word with ``starts`` at 1 arrives, the remaining lines of the old scan are filled, the old slot is marked valid and the slots rotate. When ``starts`` is 2, or ``clear`` is 1, all valid bits are cleared and the scan number returns to 0. A host stall of about one scan therefore cannot merge two scans into one slot, and a scan taken with old settings is not counted after a change.

The first words of a new scan go into the history slot that the last pass of the old scan still reads as age 5. The write path holds them until that pass has ended. A slot is valid once a whole scan has been written into it, and records are sent only while the slots of ages 1 to 5 are valid. After a clear the first scan is number 0, and records resume in scan number 5, the sixth.

Detections
~~~~~~~~~~

Nothing after S0 stalls, because no stall can reach twelve banks across the core within one cycle. At the end of each segment the reduction hands its 32 results to the emit buffer, which writes the crossings into the detection queue (8 records) as room allows. The sequencer starts segment ``s`` only when the emit buffer has finished segment ``s - 2``. Segment ``s - 1`` can then wait in the emit buffer and segment ``s`` in the reduction's own registers, so the groups in flight always have a place.

A record takes two beats on ``clk_det``, which is four ``clk_core`` cycles. The shortest line period at 40 MHz video is 128 samples, which is

   128 x 25 ns = 3.2 us = 377.6 cycles of 8.474 ns

so a line lasts at least 377 whole cycles and the port carries at most ``floor(377 / 4)`` = 94 records in it. A line with more crossings, or a host that holds ``det_ready`` low, makes the sequencer wait. When lines then arrive faster than passes end, the ingest queue fills and whole lines are dropped at the ingest, counted in ``LINES_DROPPED`` with an interrupt.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``clk_core``
     - port ``clk``
     - 8.474 ns
     - main clock
   * - ``clk_det``
     - divide-by-2 register on ``clk_core``
     - 16.948 ns
     - synchronous to ``clk_core``
   * - ``clk_det_out``
     - generated on port ``det_clk``
     - 16.948 ns
     - forwarded copy of ``clk_det``
   * - ``clk_vid``
     - port ``vid_clk``
     - 25 ns at least
     - asynchronous
   * - ``clk_spi``
     - port ``spi_sck``
     - 50 ns at least
     - asynchronous
   * - ``clk_scan``
     - port ``clk``, mode ``shift`` only
     - 40 ns
     - every register

Each clock has 250 ps of setup and 50 ps of hold uncertainty. The chip is timed in two modes. Mode ``func`` has all functional clocks with ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` has ``clk_scan`` alone with ``test_mode`` at 1 and ``scan_en`` left free. Both the shift paths and the capture paths between the functional domains are then timed at both corners.

The divider's output is buffered to the ``det_clk`` pad and clocks the detection output side, which gives the port its own clock at the boundary. The divider register is reset with the core, because the four-state reset simulation needs a known ``det_clk``, and ``det_clk`` is then low while ``rst_n`` is low (NEATH-VFB design review, row D5). ``clk_core``, ``clk_vid`` and ``clk_det`` each have a ``vfb_reset_sync``. The chip has 23 falling-edge registers: the detection output registers (``det_data``, ``det_valid``, ``det_last``), the detection queue's read pointer (4 bits) and the ``spi_miso`` register.

Detection port timing
~~~~~~~~~~~~~~~~~~~~~

The output registers launch on the falling edge of ``clk_det``, half a period (8.474 ns) from the rising edges on which the host samples. ``det_clk`` and the detection outputs use the same pad cell into the same 10 pF, so the pad delays cancel. What remains is the difference ``D`` between the data path (the ``clk_det`` tree, the register's clock to output and the wire to its pad) and the ``det_clk`` path from the divider to its pad. With the host's 4 ns setup, 2 ns hold and 0.5 ns board skew,

   setup slack = 8.474 - 4.0 - 0.5 - 0.25 - D = 3.72 ns - D

   hold slack = 8.474 - 2.0 - 0.5 - 0.05 + D = 5.92 ns + D

so ``D`` must lie between -5.9 ns and 3.7 ns. A launch on the sampling edge itself fails the host's hold by about 2.7 ns, because data and clock leave their pads together.

Before the clock tree is built, the router does not propagate ``clk_det_out`` through the ``det_clk`` pad, because its master clock is still ideal. The flow therefore measures the pad's delay and applies it to ``clk_det_out`` as source latency (5.218 ns early, 5.809 ns late at the slow corner). The placed design then meets the output budget with 3.252 ns to spare (run record place-wide).

``det_ready`` is launched by the host from its received ``det_clk`` and is captured on the rising edge of ``clk_det``, one period after the edge that the host launched it from. At the slow corner ``det_clk`` leaves its pad about 5 ns after the divider's edge (about 4.3 ns of that in the 16 mA pad at 10 pF). The host may change ``det_ready`` up to 5 ns later and the input pad adds up to 0.8 ns, so ``det_ready`` settles about 11 ns after the internal edge. The falling edge at 8.474 ns is too early for it, and the next rising edge leaves about 6 ns. At the fast corner the earliest change is about 2.9 ns after the edge, which holds against the same rising edge by about 2 ns. The registered ready then steers the falling-edge output registers half a period later.

SPI
~~~

The SPI target works in mode 0 on ``clk_spi``. The frame's bit count and shift register are reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low, and need no SCK edge to leave reset. The write and read toggles and the acknowledge synchronizer of the crossings are reset by ``rst_n`` alone, because a toggle cleared at the end of a frame would look like a new request.

``spi_miso`` is launched on the falling edge of SCK and must be valid at the pin within 20 ns, which is 5 ns before the next rising edge at 20 MHz. The path is the SCK input pad, the SPI clock tree, the register's clock to output and the output pad into 10 pF (about 4.4 ns at the slow corner), about 6.5 ns in all.

A read crosses to the core and back within the turnaround byte. The address is complete at the eighth rising SCK edge of the frame. The request reaches the core within three ``clk_core`` cycles (25.4 ns) and the core loads the held value and toggles the acknowledge one cycle later, within 34 ns, before the ninth rising edge, which comes 50 ns after the eighth. The acknowledge passes two SCK flops and is seen by the eleventh rising edge at the latest, and the shift register loads at the twelfth. The first data bit is launched on the falling edge after the sixteenth rising edge, so the read has four SCK periods (200 ns) to spare. Without the turnaround byte the first data bit would leave 25 ns after the address, less than the 34 ns that the core alone needs.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - method
   * - video words
     - ``clk_vid``
     - ``clk_core``
     - ingest queue, Gray pointers through ``vfb_sync``
   * - short and dropped line events
     - ``clk_vid``
     - ``clk_core``
     - one toggle per event, counted in the core
   * - window and thresholds
     - ``clk_core``
     - ``clk_vid``
     - held copy with request and acknowledge toggles, applied at the next scan start
   * - SPI writes
     - ``clk_spi``
     - ``clk_core``
     - held data with a toggle
   * - SPI reads
     - ``clk_spi``, ``clk_core``
     - ``clk_core``, ``clk_spi``
     - held address with a request toggle, held data with an acknowledge toggle
   * - ``rst_n`` and the ingest reset
     - pin, ``clk_core``
     - each domain
     - ``vfb_reset_sync``, asserted at once, released after two edges
   * - detection queue
     - ``clk_core``
     - ``clk_det``
     - none needed, because ``clk_det`` is derived from ``clk_core``

Every crossing path is bounded in ``func`` mode by a maximum delay of 8.474 ns without clock latency, and its hold check is removed. A Gray pointer then changes by at most one code per sampling edge, and held data settles before the toggle that qualifies it is seen.

The settings go to ``clk_vid`` through a held copy that is loaded only when the previous transfer has been acknowledged. A setting written while a transfer is in flight is sent after the acknowledge. A plain toggle would lose two writes made while ``vid_clk`` is slow or stopped, because the second toggle cancels the first. A change takes effect in the ingest at the first scan start after the copy arrives, and that scan's first line carries ``clear``. A second write reaches the ingest one transfer after the first (NEATH-VFB design review, row D3).


Resets
------

What each reset does at the ports is given in NEATH-VFB interface, section Resets. The table gives what each reset holds inside and which queue pointers it touches.

.. list-table::
   :header-rows: 1

   * - reset
     - held in reset
     - queue pointers
     - release
   * - ``rst_n`` low
     - every register but the grid table, through the three reset synchronizers, with the divider, the SPI frame and the SPI toggles
     - both pointers of both queues and their synchronized copies
     - ``clk_core`` after two edges, ``clk_vid`` after two ``vid_clk`` edges, ``clk_det`` after the divider runs and two ``clk_det`` edges
   * - engine reset (``CTRL[1]``)
     - sequencer, history control (age map, valid bits, scan number, zero fill, newest-line register), lanes, reduction, emit buffer
     - none. The history keeps reading the ingest queue and discards the entries
     - after release, entries are discarded until one with ``starts`` above 0
   * - ingest reset (``CTRL[2]``)
     - the ingest and the ``clk_vid`` side of the settings crossing
     - the write pointer (``clk_vid``) with its synchronized copy in ``clk_core``, the read pointer (``clk_core``) with its synchronized copy in ``clk_vid``, and the event toggles at both ends
     - the ``clk_core`` side at once, the ``clk_vid`` side two ``vid_clk`` edges later, with both pointers at 0
   * - detection reset (``CTRL[3]``)
     - the detection output and its beat state
     - write pointer in ``clk_core`` and read pointer in ``clk_det``
     - at a falling edge of ``clk_det``. The emit buffer holds its records and the sequencer waits while the reset lasts
   * - ``spi_cs_n`` high
     - SPI bit count and shift register
     - none
     - asynchronous. The first rising SCK edge after ``spi_cs_n`` falls is the first bit

The engine and detection resets are synchronous to ``clk_core`` and its divided clock. The detection reset acts on the output registers at a falling edge of ``clk_det``, like any other change of the outputs, so ``det_valid`` cannot fall inside the host's sampling window (NEATH-VFB design review, row D4). The ingest reset asserts the ``clk_vid`` reset synchronizer asynchronously and takes effect even while ``vid_clk`` is stopped. The vid side of the settings crossing restarts with a cleared acknowledge, which makes the core send the current settings again, and the first scan after the reset clears the valid bits in any case.

Floorplan
---------

Pads
~~~~

The package is the 80-lead QFP with a 14 x 20 mm body, 24 leads on each long side (east and west) and 16 on each short side. Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``, whose tables reach 15 pF, with the same cell for ``det_clk`` and the detection outputs. ``spi_miso`` uses the same push-pull pad and is driven at all times, 0 outside a read's data bits. Every three-state and bidirectional pad of the PDK ends its delay tables at 10 pF, and the board's 10 pF plus the pad pin's own 0.25 pF lies beyond them (run record signoff-full, electrical), while ``sg13g2_IOPadOut16mA`` reaches 15 pF. A board that shares MISO between several targets buffers it itself. The 10 pF board load lies above the output pads' Liberty capacitance limits while inside their tables. Those pad pins are therefore listed as macro pins for sign-off. The pad order and the bond list are in NEATH-VFB integration notes.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - core supply
     - I/O supply
     - pads
     - leads
   * - west
     - 12 video
     - 3 ``vdd``, 3 ``vss``
     - 1 ``iovdd``, 1 ``iovss``
     - 20
     - 24
   * - east
     - 20 detection
     - none
     - 2 ``iovdd``, 2 ``iovss``
     - 24
     - 24
   * - north
     - 5 SPI and interrupt, clock, reset
     - 2 ``vdd``, 2 ``vss``
     - 1 ``iovdd``, 1 ``iovss``
     - 13
     - 16
   * - south
     - 10 test
     - 1 ``vdd``, 1 ``vss``
     - none
     - 12
     - 16

All four supply pads of the east edge serve the 19 switching outputs of the detection port, since that edge has no core supply. The 69 pads fit the 80 leads with 11 unused.

Core outline
~~~~~~~~~~~~

Utilization is the standard-cell area of the synthesized netlist with scan flops, plus the twelve SRAMs, over the core area less the keep-out:

   U = (A_cells + 12 x 784.48 um x 191.34 um) / (W x H - 400 um x 400 um)

   U = (A_cells + 1.801 mm2) / (W x H - 0.16 mm2)

Synthesis at four lanes (``make synth``) gives 51,937 standard cells with 10,429 registers and 0.903 mm2 of cell area. With every register counted as a scan register, A_cells is 1.111 mm2. At the starting utilization of 52% the core area is then

   W x H = (1.111 mm2 + 1.801 mm2) / 0.52 + 0.16 mm2 = 5.760 mm2

The height is set by the SRAM columns (442.26 um below them, 1589.62 um of column and 130.28 um above) and is 572 rows of 3.78 um, 2162.16 um. The core is 5558 sites of 0.48 um wide, 2667.84 um, with an aspect of 1.234, which gives

   U = 2.912 mm2 / (2667.84 um x 2162.16 um - 0.16 mm2) = 2.912 mm2 / 5.608 mm2 = 51.9%

After placement, with the repair buffers and tie cells, the cells take 1.181 mm2 and ``make check-floorplan`` reads 53.2%. RTL freeze is declared on this outline. The core of 2667.84 x 2162.16 um and the die of 3428.16 x 2925.72 um (10.030 mm2) are fixed, and from here on a change to the RTL needs a reason from a report, a review or a failing test.

On each side the die adds a 60 um gap for the core supply ring, the 180 um pad ring, 70 um for the bond pads and 70 um for the seal ring, 380 um in all. The margin is rounded up to whole sites on the west and east sides (380.16 um) and to whole rows on the south and north sides (381.78 um), so the die is 3428.16 x 2925.72 um. The 24 pads of the east edge take 1,920 um of the 2,285.72 um between the corner cells.

Keep-out
~~~~~~~~

The south-west corner of the core, from (0, 0) to (400, 400) um, is kept out for the process monitor. It takes no cell, macro, signal wire or grid strap. The core ring passes outside it.

SRAM columns
~~~~~~~~~~~~

The twelve macros stand on end in six columns of two, three at each side of the core, with their pins facing the centre. A macro on end is 191.34 um wide and 784.48 um tall. Each column's bottom is at y = 440 um rounded up to the row grid, 442.26 um, which leaves a 42 um street above the keep-out. The upper macro starts on the first row at least 20 um above the lower one, at 1247.40 um, so a column is 1589.62 um tall and its top is at 2031.88 um.

.. list-table::
   :header-rows: 1

   * - column
     - planned x from the core's west edge (um)
     - placed x (um)
     - banks (top, bottom)
     - orientation
     - pins face
   * - west outer
     - 0
     - 0
     - ``e0``, ``o0``
     - R90
     - east
   * - west middle
     - 261
     - 261.12
     - ``e1``, ``o1``
     - R90
     - east
   * - west inner
     - 522
     - 522.24
     - ``e2``, ``o2``
     - R90
     - east
   * - east inner
     - W - 713
     - 1954.56
     - ``e3``, ``o3``
     - R270
     - west
   * - east middle
     - W - 452
     - 2215.68
     - ``e4``, ``o4``
     - R270
     - west
   * - east outer
     - W - 191.34
     - 2476.32
     - ``e5``, ``o5``
     - R270
     - west

The west columns are rounded to the nearest site and the east columns down to a site, so the east outer column ends at 2667.66 um, inside the core. Each macro's pins lie along its long edge on Metal2. The address, control and clock pins sit within 16 um of the middle of that edge (376 to 408 um from its end), and the data pins spread over the whole 784 um.

SRAM halo
~~~~~~~~~

The macros' nBuLay and NWell reach to within 0.015 um of their outline, and a standard cell's NWell reaches to the cell's edge. The PWell between them must be at least 2.2 um wide to an nBuLay (NBL.d) and 1.8 um to an NWell of another net (NW.b1), and NWells must be 0.62 um apart (NW.b). The widest of these, 2.2 um, sets the halo. Rows are cut back from each macro by 2.2 um rounded up to whole sites, five sites or 2.40 um, on both long edges, and by one row (3.78 um) above and below, so no cell comes within 2.4 um of a macro. The macro width of 191.34 um is not a whole number of sites, so on the west columns' pin side the gap is 2.58 um. With the earlier halo of one site (0.48 um), the kit's deck found 1,204 NBL.d, 746 NW.b1 and 330 NW.b markers along the pin edges (run record signoff-full). ``make check-floorplan`` fails if any cell of the placed design lies within 2.2 um of a macro, or if the flow's halo is below 2.2 um. On the placed design of the previous layout it reported 769 such cells.

The halo takes 1.92 um more of each 60 um channel, 3% of its rows, and moves the first column of bank registers 1.92 um further from the pins.

Channels and centre strip
~~~~~~~~~~~~~~~~~~~~~~~~~

A 60 um channel on the pin side of each column holds that column's bank registers. The address and control register sits in a 60 um tall region at the middle of each macro edge, beside the address and clock pins, and the read and write data registers are spread along the edge beside their pins. Columns of one side are 261 um apart, which leaves about 10 um between a channel and the next column.

The crossbar, sequencer, lanes and reduction fill the centre strip between the inner channels, from x = 773.58 um to 1894.56 um, which is 1121 um wide. The lanes have no placement region. Stacking them north to south in the order of their reduction, one region each, cost 1.4 ns of setup slack (WNS from +0.744 ns to -0.645 ns), because the age bus then spans four bands. Without regions the placer puts them two by two around the crossbar (run record place-wide, ``runs/place-wide.rst``). SPI and registers are placed in a 600 x 300 um region at the north of the strip by their pads, and the clock enters at the north middle. The ingest is placed in a region east of the keep-out and below the west columns, from x = 400 um to 773.34 um and up to y = 436 um. The video pads lie on the west edge above the keep-out, and their wires reach the ingest through the street between the keep-out and the columns. The detection queue and output are left to the placer.

Signals route on Metal1 to Metal5. Over a macro Metal1 to Metal4 are blocked, so the outer and middle columns' buses, the addresses to them and the write data cross the columns nearer the centre on Metal5. Over the west inner column that is about 430 wires (64 read bits and 11 address and control bits for each of four banks, and 128 bits of write data) in the 3,780 Metal5 tracks of its 1,589 um height, with the grid's Metal5 straps taking about 12% more. The detection outputs cross the east columns to their pads on Metal5 as well.

The farthest read path runs from the top of the west outer column's channel (x = 221 um, y = 2032 um) to the age registers near the core's centre (1334, 1081 um), about 2.1 mm. At placement, with ideal clocks, bank ``e0`` has 4.80 ns of slack from its read-data register to the age register (run record place-wide). The read buses stay full-swing, repeated and registered at both ends. Low-swing signaling saves energy on such wires at a cost in latency (Behnam and Bojnordi, STFL: Energy-Efficient Data Movement with Slow Transition Fast Level Signaling, section 2), and here the schedule already gives the wire its own cycle.

Spare cells
-----------

A fault found after the base layers are made is mended by a change to the metal and via layers alone only if the cells that the fix needs already stand near the fault. The chip therefore carries spare cells in clusters over every area where logic can stand, placed before the design's cells by ``flow/spare_cells.tcl``.

Mix
~~~

One cluster holds the cells of the release 1.2 change, the largest functional change so far (run record eco-1.2), and one cell for each of the common small fixes that that change does not already cover. A fix larger than that, or one more on top of it, takes the next cluster, which lies within 2 x 158.5 um. That change added two registers and twelve gates to the registers unit: three ``a22oi``, three ``nand2``, one each of ``nand3``, ``nand4``, ``o21ai``, ``a21oi`` and ``a21o``, and an inverter. An ``a21o`` is taken as an ``a21oi`` and an inverter. A gate put into a path needs a ``nor2`` beside the ``nand`` gates, an inverted enable an inverter, an added enable a ``nand2`` or an ``a21oi``, a register stage a register, a 2:1 select a multiplexer, and a long net a buffer.

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - from
   * - ``sg13g2_sdfrbp_1``
     - 2
     - the two registers of release 1.2, a register stage
   * - ``sg13g2_a22oi_1``
     - 3
     - release 1.2
   * - ``sg13g2_a21oi_1``
     - 2
     - release 1.2, its ``a21o``
   * - ``sg13g2_o21ai_1``
     - 1
     - release 1.2
   * - ``sg13g2_nand2_1``
     - 3
     - release 1.2, an added enable
   * - ``sg13g2_nand3_1``
     - 1
     - release 1.2
   * - ``sg13g2_nand4_1``
     - 1
     - release 1.2
   * - ``sg13g2_nor2_1``
     - 1
     - a gate in a path
   * - ``sg13g2_inv_1``
     - 2
     - release 1.2, its ``a21o``, an inverted enable
   * - ``sg13g2_mux2_1``
     - 1
     - a 2:1 select
   * - ``sg13g2_buf_4``
     - 1
     - a buffer for a long net

The spare register is the scan flip-flop ``sg13g2_sdfrbp_1``, which gives both ``Q`` and ``Q_N``. A metal change that takes it into use can also stitch it into a chain, so the chip keeps full scan (NEATH-VFB design review, row P3). The stitching leaves every cell named ``spare_*`` out of the chains. The 18 cells have 52 inputs, and the library's fanout limit of 8 gives each cluster 7 ``sg13g2_tielo`` cells of its own. One ``sg13g2_tiehi`` more, with no load, gives a fix its constant 1, such as a spare register's ``RESET_B`` held inactive (row P4). A cluster is 31.68 um wide in three rows.

Count and places
~~~~~~~~~~~~~~~~

Every logic cell must have a spare of each kind within 200 um, measured in x plus y. Logic stands in the engine strip, in every bank channel and address region, in the registers unit's and the ingest's regions and beside the east pads, so every placeable row is covered, not a list of units. Points within a distance ``d`` in x plus y of a centre form a square turned by 45 degrees, and such squares tile the plane when their centres lie on a square grid of pitch ``d`` with every other point left out. The cells of a cluster lie up to 21.5 um in x plus y from its centre (half its width and one and a half rows), and a cluster may stand up to 20 um from its grid point, so ``d`` is 200 - 21.5 - 20 = 158.5 um (``spare_reach``, ``spare_snap``).

The script takes the rows, less the placement blockages and a strip of 12 um beside every macro, which keeps the SRAMs' pin rows for the bank registers. It puts a cluster on the nearest free place of three rows within 20 um of each grid point, and none where there is no such place, as over an SRAM. It then samples every third row every 20 um and puts a further cluster at the nearest free place to each sample left out of reach, until none is. Every row is sampled from end to end every 20 um, so a logic cell lies at most 10 um from a sample, and a sample counts as reached only with that much to spare. On this floorplan that is 135 clusters on the grid and 16 more, 151 in all: 2,718 spare cells and 1,208 tie cells (1,057 ``sg13g2_tielo`` and 151 ``sg13g2_tiehi``), 0.053 mm2 or 4.4% of the design's cell area. A cluster inside a placement region joins that region. The figures are printed by the place stage and judged on the final layout by ``make release-targets``.

Ties and keeping
~~~~~~~~~~~~~~~~

Every input of a spare cell is tied low to its cluster's own tie cells, at most 8 inputs on one, and every output is left open. A spare register's ``CLK``, ``D``, ``RESET_B``, ``SCD`` and ``SCE`` are tied low, so it is held in reset, holds 0, is on no clock tree and in no chain. The cells are placed and marked fixed before global placement, and the cells and tie nets are kept from design repair, tie cell sharing, resizing and removal. The spare registers are kept only after the clock tree is built, because the tree builder refuses kept registers. Spare cells are not in the synthesized netlist and do not count as synthesized cells. The placement check of the floorplan holds the design's own cells to the starting utilization of 52% within 2 points, since the core was sized from them at RTL freeze, and gives the spare cells' area apart. With them the rows hold 54.3%, 0.3 points over that band (NEATH-VFB design review, row P5).

Changes in metal alone
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 was made this way on the final database of release 1.4 (``make eco-layout``, ``flow/eco_metal.tcl``), and a later change in metal alone follows the same steps.

The patched RTL is synthesized with the same script and settings. ``scripts/eco_cones.py`` then gives every net of the new netlist and of release 1.4's final netlist its response to the same random values on the registers, macros, pads and ports. The revision bits that change first take the loads of their other tie cell in the old netlist, as the layout will be rewired, so that the ``REVISION`` read multiplexer is not copied. A register input whose response changes is a root. Its cone is copied back to the nets whose responses the layout already carries and to the new registers. Each copied gate is then written in the kinds of the spare mix. A gate of a kind in the mix is taken as it is, and any other by a fixed form in spare kinds, which the script checks against the gate's Liberty function on every input value. A ``nand2b`` or ``nor2b`` becomes an inverter and a ``nand2`` or ``nor2``, an ``a21o``, ``and`` or ``or`` gate the inverting gate and an inverter, an ``a221oi`` an ``a22oi``, an inverter and a ``nor2``, a ``nor3`` or ``nor4`` a tree of ``nor2`` and ``nand2`` gates, and an ``xor2`` or ``xnor2`` four ``nand2``. The script fails on a kind with no form. The mix has no ``nand2b`` or ``a21o`` because two cells of the mix cover each, and release 1.5 took them so.

The stage gives each new cell a target, the mean of the layout's drivers of its inputs, of the registers that it feeds and, for a new register, of its unit's registers, relaxed over the new cells that it shares nets with. Among the 8 clusters nearest the targets' centre it takes the one cluster or the pair that holds every kind needed with the least distance in x plus y from the cells' targets to their clusters, each cell going to the nearer cluster with its kind free. Each cell then takes the free spare of its kind in its cluster nearest its target. A spare is free while its outputs are open and its inputs are on its cluster's tie nets.

Each input of a spare taken is cut from its tie net and wired to the net that the cone names. Where several nets of the layout carry that signal, buffered copies among them, the input takes the one with room for a load whose nearest pin lies closest. A constant 0 stays on the input's tie cell and a constant 1 takes the cluster's ``sg13g2_tiehi``. The changed registers' inputs move to the new cones. The gates of the old cones stay in place with their outputs open, since removing a cell changes the base layers. A new register takes its clock from the nearest leaf with a free load among the leaves of the registers that share its clock in the new netlist, a gated leaf for a register behind a clock gate, and its ``RESET_B`` in the same way from its reset's kept tree. Each leaf so joined then drives 8 loads, the library's limit (section Reset trees). The register joins the chain of its nearest register of the same clock and edge while the chains stay within a tenth of each other. It takes the first place, in order of distance, at which the shift paths into it and on to its successor keep 0.10 ns of hold at the fast corner on placement estimates. A place whose successor is clocked more than 0.10 ns after the new register is passed over untried. The revision bits that change move to their other tie cell (section Revision cells).

The stage fails if a cell was added, removed, moved, resized or turned. It destroys the wires of every net whose pins changed, but for the revision nets, and routes those nets again with incremental global and detailed routing. It reports the paths through the spares and the rerouted nets on the router's extraction. The final database, DEF and GDS then follow the chip's own rules. The seal ring is unchanged. The Activ and GatPoly fill depends only on the cells and the die, so it is the same. The metal fill is cut again to the gaps between the wires, so it changes only beside the wires that moved, and the kit's TopMetal fill over the unchanged top layers is the same. ``make eco-xor`` compares the two chip GDS files layer by layer (``scripts/gds_xor.py``) and fails if a layer other than Metal1 to Metal5 and Via1 to Via4, with their fill, differs.

Release 1.5 took 18 spare cells from two clusters: cluster 73, in the registers unit's region, and cluster 80, about 320 um to its south-east in x plus y. The cells as mapped need two ``nand4`` and three inverters, which one cluster does not hold. The distances are in x plus y from the spare to the nearest and the farthest cell of the layout on its nets, and a cell wired to other new cells alone has none (run signoff-1.5, ``eco_metal_changes.txt``).

.. list-table::
   :header-rows: 1

   * - cluster
     - kind
     - function
     - nearest, farthest cell joined (um)
   * - 73
     - ``sdfrbp_1``
     - ``irq_enable[5]``
     - 18.6, 448.1
   * - 73
     - ``sdfrbp_1``
     - ``irq_status[5]``
     - 18.7, 104.2
   * - 73
     - ``a22oi_1``, ``inv_1``
     - next state of ``irq_enable[5]``, a write of ``IRQ_ENABLE`` or the held value
     - 17.5, 207.8; new cells only
   * - 80
     - ``nand2_1``, ``a21oi_1``, ``inv_1``
     - next state of ``irq_status[5]``: the clearing write and the event
     - 186.7, 419.0; 398.6, 398.6; new cells only
   * - 80
     - ``nand2_1``, ``nor2_1``
     - the event: a record offered, the queue full, no detection reset
     - 170.5, 1113.8; 780.2, 784.6
   * - 73
     - ``a22oi_1``, ``nand3_1``
     - next state of ``irq`` with bits 4 and 5
     - 50.1, 171.8; 78.8, 303.4
   * - 73
     - ``nand2_1``, ``a22oi_1``
     - bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` at their addresses
     - 75.6, 117.1; 47.2, 178.1
   * - 73, 80
     - ``nand4_1``, ``nand4_1``, ``a21oi_1``
     - read multiplexer of bit 5
     - 24.8, 257.5; 365.2, 506.5; 18.0, 129.5
   * - 73
     - ``inv_1``, ``nand2_1``
     - read data bit 5
     - new cells only; 185.9, 185.9

Release 1.6 is laid out again from its RTL, with release 1.5's change among the design's own cells, so every spare cell is free again.

Revision cells
~~~~~~~~~~~~~~

Bits 7 to 0 of ``REVISION`` (NEATH-VFB interface, section Registers) come from ``vfb_revision``, which has for every bit a ``sg13g2_tiehi`` (``u_high``) and a ``sg13g2_tielo`` (``u_low``), and connects the bit to the one that its value selects. The unused cell stays, with its output open. The 16 cells, ``u_core.u_regs.u_revision.g_bit[0..7].u_high`` and ``u_low``, stand in two rows of four pairs at the middle of the registers unit's region, each bit's two cells side by side, and are kept from repair like the spare cells. A later revision flips a bit by moving its net, with its wire, from the output pin of one cell of the pair to that of the other, and the router mends only the wire's end beside the two cells, with no change to the base layers. Release 1.4 reads ``0x0114``. Release 1.5 moved bit 0 to its high cell and reads ``0x0115``. The route of release 1.4 reached the low cell's pin through a Via1 from Metal2 straight above it, so the move took a Metal2 jog of 1.92 um and a Via1 onto the high cell's pin, and no Metal1. The plan had expected Metal1 and Via1 alone, which a wire that lands from above the cell does not allow.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 around the core, 20 um wide for each net, 4 um from the core, and joins the ``vdd`` and ``vss`` pads. The ring's two nets are 5 um apart. Over the core, TopMetal1 straps 6 um wide run north to south and TopMetal2 straps 10 um wide run east to west, with one strap of each net every 100 um. Metal1 rails under the cells join the TopMetal1 straps through via stacks.

The SRAM supply pins are Metal4 bars across the macro, which lie east to west in a column. ``VSS!`` and ``VDDARRAY!`` have a bar every 11.24 um, and ``VDD!`` has four bars near the macro's middle (376 to 408 um from its end) and short stubs along the pin edge. Metal5 straps 2.81 um wide are laid along every fourth bar, 44.96 um apart, and joined to the TopMetal1 straps above, which leaves about 88% of Metal5 over the macro for the buses. The bars of one half of the macro mirror those of the other, so each half has its own set of eight straps. Each of the three pins must reach a strap of its own, and ``VDD!`` and ``VDDARRAY!`` both go to ``vdd``.

The IR limit is 3% per rail of the typical supply, 1.2 V, which is 36 mV. The chip is one level and takes the whole budget. It is split as follows:

- pads to the core ring and around the ring, 12 mV
- TopMetal mesh, 12 mV
- via stacks, Metal1 rails and macro bars, 6 mV
- margin, 6 mV

The power is estimated until the workload's activity has been run through the power analysis. Ten SRAM reads a cycle at 69 pJ each (typical Liberty) take 81 mW while a pass runs, and the logic, clock and buses are estimated at 55 mW, about 135 mW or 113 mA per rail with passes back to back. Over the 5.77 mm2 core the average current density is then 20 mA/mm2, and an SRAM column while reading draws about 45 mA/mm2. A strap fed at both ends with a uniform load drops

   dV = j x p x R x L^2 / (8 x w)

with ``j`` the current density, ``p`` the strap pitch, ``R`` the sheet resistance, ``L`` the length and ``w`` the width. For the TopMetal1 straps (0.021 ohm/sq, L = 2162 um, w = 6 um) that is 4.0 mV at 20 mA/mm2 and 9.2 mV at 45 mA/mm2, within the mesh's 12 mV. The TopMetal2 straps (0.0145 ohm/sq, L = 2668 um, w = 10 um) give 2.5 mV at the average density. The east side has no core supply pad, and the ring's drop to its middle is estimated at about 10 mV, which the IR run must confirm.

The workload's power at sign-off was 66.34 mW in release 1.2 (run signoff-1.2): 15.1 mW in the clock network, 22.0 mW in the registers, 20.3 of it at their clock pins, 16.9 mW in the SRAMs and 10.0 mW in the pads. Release 1.3 must stay at or below 56 mW. The clock gates of section Clock gates take back about 13.7 mW of register power by the table there, and the tree's fuller leaves and the stopped leaf buffers take back part of the clock network's. Release 1.3 gave 44.22 mW (run signoff-1.3). Release 1.4 adds spare cells, which only leak, and must stay at or below 44.5 mW; it gave 43.03 mW, with 1.08 mW less in the clock network from the leaves' slew aim (run signoff-1.4).

The grid also meets the DC current limits of the technology LEF. A TopMetal1 strap carries at most about 2.1 mA (4.9 mA over the SRAMs) against 90 mA for 6 um at 15 mA/um. A ring branch carries at most about 60 mA against 320 mA for 20 um of TopMetal2. A Metal1 rail segment between straps carries about 5 uA against 0.44 mA. A reading macro draws about 6.8 mA from each net, which the Via4 arrays on its strapped bars carry at 0.4 mA a cut with at least 20 cuts per net per macro. The IR check feeds each net at its pads.

Clock trees and constants
-------------------------

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked ahead of its registers, because its inputs need a long hold time and its read path gains the lead. The hold times of ``A_DIN``, ``A_ADDR`` and ``A_BM`` reach 0.41 ns at the fast corner and 1.05 ns at the slow corner with sharp edges. A register launches into a macro pin 0.14 ns after its clock at the fast corner, and the check keeps 50 ps of uncertainty and the repair 0.1 ns of margin. Without hold cells the macro must therefore lead the registers that drive its inputs by

   0.41 + 0.05 + 0.10 - 0.14 = 0.42 ns

at the fast corner. The tree's delays at the fast corner are about 0.43 of those at the slow corner (core clock median 1.43 ns against 3.36 ns), and the early and late derates take about 0.1 ns more where launch and capture part near the root, so the lead must be about 1.2 ns at the slow corner, and ``sram_clock_lead`` is 1.5 ns to cover the spread of the gated branches.

The lead is given to the tree builder as an insertion delay on ``A_CLK`` in a run-time copy of the macro's Liberty, so that the builder taps each macro that much earlier than its registers. The write data registers sit behind their own clock gate, whose branch the builder balances coarsely, so after the tree a macro that leads the earliest register on its inputs by less than 1.5 ns is moved up its tree onto the latest buffer net whose arrival is at least 1.5 ns ahead. In release 1.0 the lead was 1.0 ns and measured against the read registers only, and bank 10 led its write data registers by 0.46 ns, which took 271 hold cells on three banks (run record recovery).

Release 1.3 tried to give the lead by the move after the tree alone, with the macros as plain sinks and a lead of 1.2 ns, on the view that the insertion delay costs the tree balancing buffers. It does not. At the tree stage the move reached leads of only 0.9 to 1.3 ns at the slow corner, and at the fast corner the long wire from a net high in the tree to the macro shrinks less than the registers' buffers do, so the inputs fell short of hold: 736 hold cells at the macros' inputs, against none with the insertion delay, and 2,551 clock buffers against 2,370 (run record cts-1.3). The tree's buffers come from its leaves (section Clock gates).

A larger lead costs the inputs' setup time and helps the read path. In run signoff-1.1 the tightest input, ``A_WEN`` of bank 11, keeps +5.46 ns of setup slack at the slow corner, and the read path from ``A_DOUT`` to its register has +2.252 ns for ``e0``, against +1.855 ns in release 1.0.

Clock gates
~~~~~~~~~~~

Registers that load only now and then sit behind a clock gate, ``sg13g2_slgcp_1`` in ``vfb_clock_gate``. Its latch takes the enable while the clock is low, and ``SCE`` on ``scan_en`` holds it open while the chains shift. Until release 1.2 only the grid table, the line slots of the ingest queue, the bank data registers, the reduction's cells and emit buffer and the detection queue were gated.

The engine works 128 of at least 377 cycles of each line at 40 MHz video, and its pipeline registers load every cycle whether a group is in them or not. The table gives each register group of the workload with the enable that marks a group in the stage before it, that enable's share of cycles and the power that a gate would save. It comes from sign-off's activity and instance power of run signoff-1.2 (``scripts/clock_gate_table.py``), and the saving is the group's register power times the share of cycles with the enable low, since nearly all of a held register's power is its clock pin's.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - power (mW)
     - enable
     - enable high
     - saving (mW)
   * - lanes, S5 lane inputs (one gate a lane)
     - 1,280
     - 6.550
     - ``s4_valid``
     - 25.8%
     - 4.863
   * - crossbar, S4 age words
     - 640
     - 3.283
     - ``s3_valid``
     - 25.8%
     - 2.437
   * - crossbar, S5 newest word
     - 64
     - 0.321
     - ``s4_valid``
     - 25.8%
     - 0.238
   * - sequencer, scale stage
     - 277
     - 1.679
     - ``issue``
     - 25.8%
     - 1.247
   * - sequencer, check stage
     - 117
     - 0.665
     - ``scale_valid``
     - 25.8%
     - 0.494
   * - sequencer, S0 with the read addresses
     - 173
     - 0.869
     - ``check_valid``
     - 25.8%
     - 0.645
   * - sequencer, S1
     - 65
     - 0.356
     - ``s0_valid``
     - 25.8%
     - 0.264
   * - sequencer, S2
     - 65
     - 0.356
     - ``s1_valid``
     - 25.8%
     - 0.264
   * - sequencer, S3 with the crossbar selects
     - 112
     - 0.599
     - ``s2_valid`` or ``clear``
     - 25.8%
     - 0.444
   * - sequencer, S4 with the lane offsets
     - 140
     - 0.806
     - ``s3_valid``
     - 25.8%
     - 0.599
   * - sequencer, S5 group control
     - 12
     - 0.057
     - ``s4_valid``
     - 25.8%
     - 0.043
   * - reduction, S6
     - 264
     - 1.327
     - ``group_valid``
     - 25.8%
     - 0.985
   * - registers, configuration
     - 85
     - 0.429
     - SPI write
     - 0.1%
     - 0.429
   * - registers, settings hold
     - 56
     - 0.284
     - settings transfer or ingest reset
     - 0.1%
     - 0.284
   * - registers, counters
     - 80
     - 0.399
     - SPI write or counted event
     - 0.4%
     - 0.397
   * - registers, read data
     - 16
     - 0.081
     - SPI read
     - 0.1%
     - 0.081
   * - all 19 gates
     - 3,446
     - 18.063
     -
     -
     - 13.715

The workload runs passes in 25.8% of cycles. The leaf buffers below each gate stop with it, which the table does not count. The other registers stay on the free clock: the pass settings and segment fields (72, already loaded with an enable, 0.4 mW), the valid bits and the registers with a synchronous clear other than the crossbar selects, the ingest (283, 0.50 mW at 40 MHz), the history's own registers (203, 0.37 mW) and the synchronizers. Each is below 0.5 mW, or its enable would be as busy as its clock.

Each gate serves one group, and its enable is the valid bit of the stage before, so a stage loads exactly when a group moves into it. A stage's data registers are read only where that stage's valid bit is 1: the reduction takes S6 only with ``s6_valid``, the group rule's error only with ``scale_valid``, and every later stage only through its gated neighbour. While a stage is empty its registers keep the last group instead of taking whatever the stage before holds, which no pin can see. The crossbar selects keep their synchronous clear, so their enable is ``s2_valid`` or ``clear``. The registers unit's groups take the write strobe, the settings transfer, the counted events and the read strobe that already select their loads, so every register behind a gate loads the same value on the same edge as before whenever its old enable was true.

The gates are placed by the placer beside their loads, and the tree builder builds a tree below each gate's output, so the gate stops the leaf buffers of its group. The enable is a register output or a small OR of them, and its setup check at the gate's clock pin is timed in both modes. The gate's clock arrives earlier than the registers' by the tree below it, about 0.5 ns at the slow corner, which the enable path loses from its period.

The tree builder fills a leaf with up to 8 registers, the library's fanout limit, within a span of ``clock_cluster_diameter``. At 60 um the leaves of release 1.2 held 3.4 registers on average, and 3,051 of the tree's 4,027 buffers were leaves. With the gates the core clock has 238 gated nets, and at 300 um the tree needs 2,370 buffers, in trial 6 of run record cts-1.3 as in the release build of run signoff-1.3, with 188 hold cells at the tree stage. The first builds of release 1.4 took 2,491 to 2,606 buffers, with 6.0 registers a leaf. The tree builder stated that its leaves aimed at a slew of 83.6 ps at the registers, the libraries' own aim, which a leaf of 8 registers over its span misses, and neither a wider span (2,561 buffers at 400 um, 2,550 at 500 um) nor the layout without spare cells (2,606) changed that (run record base-1.4). From release 1.4 the leaves aim at 120 ps (``clock_leaf_slew``), which takes the tree to 2,385 buffers. Sign-off holds the clock pins' slew to 150 ps at the typical corner, and the tree gives at most 75 ps there.

In scan shift ``scan_en`` holds every gate open. In capture ``scan_en`` is 0, and each gate passes or stops the clock as its enable, a function of scan registers, says, so the registers behind it either capture or hold, and the enable path itself is tested through them. A reset of any domain in mid-pass reaches the registers behind a gate through their asynchronous reset pins, which need no clock, and the engine's synchronous ``clear`` acts on the valid bits, which stay on the free clock. Every new gate is also held open while its unit's reset is asserted. A simulator that starts the reset at its asserted level gives the registers no reset edge, so they take their reset value at the clock edges of the reset, and a gate closed in reset would leave them at 0 (NEATH-VFB design review, row G1).

Scan chain order
~~~~~~~~~~~~~~~~

A register feeds the next one's scan input with nothing between them, so a shift path holds only where the two clocks arrive together. Registers on one leaf buffer share their whole clock path but the last wire, and the timer credits the common path, so such a pair never needs a hold cell. The chains are stitched by location after global placement, when the leaves are not known, and each run of one clock and edge in a chain is ordered again after the tree. Its registers are grouped under their parent clock buffers, the groups are walked in lanes of 60 um as before, and within a group the leaves and then their registers are taken nearest first. Chain membership, the heads of other clocks' registers, the falling-edge registers and the last register stay as stitched, and the chain file of the final netlist is written after the tree.

Tie cells
~~~~~~~~~

Every register without a reset has its reset pin tied high, and the SRAMs' unused BIST, mask and delay pins are tied as well, 5,420 logic inputs and 2,484 macro pins, 207 on each macro. Each tied logic input first gets its own tie cell, which the placer puts beside it, and after placement's repair the inputs share tie cells again: they are split in halves until each group has at most 8 inputs (the library's fanout limit) within 30 um of its centre, half the clock tree's cluster diameter, and the group keeps the placed tie cell nearest its centre. A tie net carries a constant, so the timer gives it no edge and the slew limit does not bind it. What binds is the fanout limit and the wire of a weakly held net into reset pins, which design repair checks against coupling from switching neighbours. Repair splits every shared tie net that reaches an SRAM pin again, so the macro pins keep one tie cell each.

Reset trees
~~~~~~~~~~~

Every reset net with more than 8 reset pins is a balanced tree of ``sg13g2_buf_8`` from global placement on, with a ``sg13g2_buf_16`` beside the synchronizer's bypass multiplexer and a repeater of that size every 600 um along the trunk to the tree's top. The leaves are formed within each placement region, so that no leaf buffer drives reset pins in two regions, and a buffer whose loads spread over more than 300 um in x plus y, half the repeater spacing, is a ``sg13g2_buf_16``.

The core reset has 4,771 loads, 19 of them the clock gates' enables and 4,752 reset pins: 4,339 in the centre strip and beside the east pads, where no region is set, 268 in the registers unit's region, 12 in each of the twelve address regions and one in a bank channel. The ingest holds none, since its registers take the ingest's own reset. At 7 loads a leaf (see below) that gives 623, 38, 24 and 1 leaves, and with the levels above them, the root and the repeaters 789 buffers, of which the 24 with the widest loads are ``sg13g2_buf_16``. In release 1.3 design and timing repair were free to work on this tree. They made most of its buffers smaller, added 318 buffers of their own for slew and fanout, and left a chain of 35 buffers from the synchronizer to bank 11's write register, which carried the chip's worst setup path in mode ``func`` at the slow corner (core reset recovery, +0.923 ns in run signoff-1.3). From release 1.4 the core reset's tree is kept as built, like the detection reset's, and must keep at least 1.5 ns of recovery slack at the slow corner with no cell of repair in it. A kept tree gets no repair of slew, capacitance or fanout, so the sizes above are chosen for those limits, and sign-off's electrical check judges every one of its nets.

Three trees are kept as built: ``rst_n`` from its pad to the synchronizers and the logic that forms their asynchronous inputs, and the core and detection resets below their synchronizers. ``rst_n`` was kept from the second trial of release 1.4 on (run record base-1.4). Left to repair, its net to the detection reset synchronizer at the east edge became a chain of about 60 small buffers, and the bypass path of test mode, held to one core period from the pin, missed by 6.36 ns.

A kept tree is built for later changes in metal as well. Its leaves take at most 7 reset pins, so that a spare register taken into use can join the nearest leaf without breaking the library's fanout limit of 8. Above the leaves, a load that lies farther than 600 um from its buffer is reached through repeaters of the root's size every 600 um, as the trunk is. A buffer or the synchronizer whose place falls on a macro goes to the nearest row, and joins the fenced region there.

Crosstalk on reset nets
~~~~~~~~~~~~~~~~~~~~~~~

A neighbour that switches pulls a quiet reset net by charge through their coupling capacitance, against its driver and the net's own capacitance to ground. A dip deep and long enough on an asynchronous reset clears the registers behind it. The flip-flops' reset input was simulated from the kit's transistor netlist of ``sg13g2_sdfrbpq_1`` holding a 1, with a triangular dip on ``RESET_B`` of 0.1 to 1 ns at its base (``scripts/reset_glitch.py``). The least dip that clears it is 0.836 of the supply at the slow corner, 0.742 at the typical and 0.664 at the fast corner, all at 1 ns, and no dip of 0.1 ns clears it at any depth. Longer dips need less, 0.562 of the supply at 5 ns at the fast corner. A dip on a net above the leaves also passes through the tree's buffers, whose inputs switch near half the supply. The bound for every asynchronous set and reset net is therefore 0.40 of the supply, which keeps 0.16 below the long dip and about 0.1 below the buffers' threshold.

``flow/report_reset_noise.tcl`` estimates the dip on every net that reaches a reset pin, and on the logic ahead of them up to registers and pads, as

   V / VDD = Cc / (Cc + Cg) x (tau / tr) x (1 - exp(-tr / tau)),   tau = (Rd + Rw) (Cc + Cg)

with ``Cc`` the coupling to switching neighbours, ``Cg`` the capacitance to ground and to quiet nets, ``Rd`` the driver's holding resistance from its Liberty delay tables (for a tie cell from the kit's transistor netlist), ``Rw`` the wire's resistance to its farthest load and ``tr`` the fastest aggressor edge. The report runs on sign-off's extraction at the slow corner and fails if any net lies above the bound.

In release 1.3 the router's estimate warned on the detection reset's root net (0.74 to 0.78 of the supply). That net was a star of 3.07 mm on Metal4 and Metal5, from one ``sg13g2_buf_16`` to three buffers 0.8 to 0.9 mm away. Moving the synchronizer to the middle of its loads had put the driver near the loads' centre, so the trunk got no repeater, and the wire's resistance to the far ends (0.85 to 1.28 kohm) held the net more weakly than the driver (0.39 kohm). Its strongest neighbours were data and scan wires of the detection output along the east edge. A larger driver does not help, since the wire dominates, and the net already ran on the top signal layers. The cure is at the net: repeaters every 600 um on every branch of a kept tree, as above, and twice the spacing to its neighbours on every net of a kept tree longer than 300 um in x plus y, as a non-default routing rule (``reset_tree_spacing``). On a trial of release 1.3's tree the spacing rule alone took the root net's coupling from 54 fF to 21 fF.

Until release 1.2 the detection reset synchronizer stood about 2.5 mm from its 23 loads, the falling-edge output registers along the east edge and the detection queue's read pointer. Design repair resized the trunk repeaters, took some out again and strung its own small buffers on the wire, so the recovery slack of those registers (+0.930 ns in run signoff-1.2) rested on repair's chain, and it was the chip's worst setup path. From release 1.3 the synchronizer, its bypass multiplexer, the gate that forms its asynchronous input and ``detection_reset_aligned`` are moved after global placement to the centre of the reset's loads, which shortens the half-cycle recovery path to the farthest load to about 1.3 mm. The register that aligns the detection reset moves with them, so the path into the synchronizer's asynchronous input stays short, and the longer wires are the core clock paths into that register, which have a whole cycle. The detection reset's tree is then marked so that design and timing repair leave its buffers and nets as built, and the flow reports its buffers. The recovery path must keep at least 1.5 ns at the slow corner. The move gives the clock divider another scan successor. The divider's output is the source of ``clk_det``, which hold repair leaves alone, so after the chains are stitched again its data and scan loads are put behind their own buffer (NEATH-VFB design review, row G2).

Fill
----

The chip GDS carries three kinds of fill, all in the top cell. Activ and GatPoly fill (``scripts/fill_front.py``) goes in tiles outside every cell outline and puts nofill marks on every metal layer over the keep-out. Metal1 to Metal5 fill (``scripts/fill_metal.py``) is cut to the gaps between the wires. The kit's filler adds the TopMetal1 and TopMetal2 fill. No fill enters the keep-out, and both scripts stop if a shape lies there.

The kit's density deck judges the fill in windows of 800 x 800 um stepped by 400 um, with extra windows along the north and east edges that end on the die edge.

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - limit
   * - AFil.g2, AFil.g3
     - Activ with fill, each window
     - 25% to 65%
   * - AFil.g, AFil.g1
     - Activ with fill, whole chip
     - 35% to 55%
   * - GFil.g
     - GatPoly with fill, whole chip
     - at least 15%
   * - MFil.h, MFil.k
     - Metal1 to Metal5 with fill, each window
     - 25% to 75%
   * - M1.j, M1.k, Mn.j, Mn.k
     - Metal1 to Metal5 with fill, whole chip
     - 35% to 60%

Activ beside the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~

The window from (400, 400) to (1200, 1200) um holds 380.16 x 381.78 um of the keep-out, 145,137 um2 of its 640,000 um2. Reaching 25%, or 160,000 um2, therefore needs 32.3% of Activ over the other 494,863 um2, and one point of margin (166,400 um2) needs 33.6%. On the layout with the 2.4 um SRAM halo the window holds:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
     - Activ (um2)
   * - SRAMs
     - 207,828
     - 72,179
   * - cell rows
     - 273,645
     - 71,358
   * - outside every outline and the keep-out
     - 13,389
     - 2,222 (fill)
   * - window
     - 640,000
     - 145,759 (22.8%)

Fill outside the cell outlines cannot close the gap. Most of that area is the halo and the blockages beside the columns, where AFil.c and AFil.d leave little room for a 1 um Activ tile. The rows must therefore carry the window, and at one point of margin they need 91,999 um2 of Activ, or 33.6% of their area.

The Activ of each filler master is taken from the kit's layout. The tap strips along the top and bottom edges reach 0.15 um past the outline and lie on those of the next row, so only the part inside the outline adds up over a row.

.. list-table::
   :header-rows: 1

   * - master
     - sites
     - Activ inside the outline (um2)
     - Activ density
   * - ``sg13g2_fill_8``
     - 8
     - 4.179
     - 28.8%
   * - ``sg13g2_fill_4``
     - 4
     - 1.914
     - 26.4%
   * - ``sg13g2_fill_2``
     - 2
     - 0.781
     - 21.5%
   * - ``sg13g2_fill_1``
     - 1
     - 0.285
     - 15.7%
   * - ``sg13g2_decap_8``
     - 7
     - 5.353
     - 42.1%
   * - ``sg13g2_decap_4``
     - 4
     - 2.962
     - 40.8%

No fill cell reaches the 33.6% that the rows need, so with fill cells alone the window stays near 25% whatever their order. Release 1.0 put the wider fill cells first and held 160,513 um2 in the window (25.08%), a margin of 513 um2. The logic cells in the window average about 44% Activ and the decap cells 41% to 42%.

The rows of the window therefore take decap cells ahead of the plain fill. Each site of ``sg13g2_decap_8`` in place of ``sg13g2_fill_8`` adds 0.242 um2 of Activ, so one point of margin (6,400 um2) takes about 26,400 sites, or 3,770 ``sg13g2_decap_8`` over 47,900 um2 of row, 22% of the window's free row area. ``place_decaps`` fills every free stretch of every second row that lies wholly inside the window, ``sg13g2_decap_8`` first and ``sg13g2_decap_4`` after it, which is about half the free row area and twice the sites that one point needs. The other rows stay free for the ECO's buffers and hold cells. The plain fill then takes the rest.

The decap cells are placed in the global-route stage, after the antenna repair and before the detailed route, because they carry Metal1 over most of their outline. The router then sees them, whereas decap cells placed after the route break M1.b. The ECO removes only the plain fill cells and places them again after its route, so the decap cells keep their sites. A later layout that puts more logic into the window does not lower its density, because the logic cells carry more Activ than the decap cells they displace.

The layout of run signoff-1.1 has 8,534 decap cells in the window (8,095 ``sg13g2_decap_8`` and 439 ``sg13g2_decap_4``, 44,634 um2 of Activ). Measured over the deck's windows, the window holds 174,388 um2 of Activ, 27.25%, a margin of 14,388 um2 or 2.25 points. The window at (0, 400) holds 30.87%, and the window at (800, 0), the highest, 44.20%, well below the 65% of AFil.g3. The decap cells draw only leakage, 791 pW each for ``sg13g2_decap_8`` at the typical corner (the kit's Liberty), about 7 uW for all of them, and they add a little decoupling to the rows beside the keep-out.

Metal fill
~~~~~~~~~~

The free area of a metal layer lies inside the seal ring and outside every shape of the layer grown by 0.42 um (MFil.c), TRANS grown by 1.0 um (MFil.d), the keep-out grown by 2.0 um and the nofill marks. On each layer that an SRAM's own layout uses (Metal1 to Metal4) its outline is closed too, and its own metal, 38% to 48%, counts as it is. A grid of 0.42 um gaps (MFil.b) with a pitch of 5.22 um cuts the free area into pieces of at most 4.8 um (MFil.a2 allows 5.0 um), and parts narrower than 1.0 um (MFil.a1) are dropped. Pieces that are not rectilinear, lie off the 5 nm grid or have holes are dropped as well. Such pieces arise only beside the slanted edges of the seal ring and the pads.

Each tile of 104.4 x 104.4 um is filled until its metal and fill together cover 45% of it. Its pieces are kept evenly in order of position, so the fill is the same on every run. The target follows from the window at (400, 400) um. There the keep-out takes 22.7% and the SRAMs 32.5%, which give 12.4 points at 38%, so the remaining 44.8% must average 39% for the window to reach 30%. At 45% the whole chip stays well below the 60% of Mn.k. The fill takes about 5 minutes with 4 threads.

The kit's own metal fill was dropped. Its fixed grid of 3.5 um or 4.0 um squares, with 1.0 um squares after them, rarely fits between routes. On the layout with the 0.48 um halo it left 5, 12, 12, 10 and 19 windows of Metal1 to Metal5 below 25%, most of them over the centre strip, with these lowest figures: Metal1 20.4%, Metal2 13.1%, Metal3 16.2%, Metal4 13.7% and Metal5 15.6%. In those windows 26% to 70% of the area was free for fill.

The GDS of ``make final`` on the layout with the 2.4 um halo, still with the narrow fill cells, gives these densities, measured over the deck's windows:

.. list-table::
   :header-rows: 1

   * - layer
     - whole chip
     - lowest window
     - highest window
   * - Activ
     - 37.1%
     - 22.8%
     - 43.6%
   * - Metal1
     - 44.3%
     - 33.8%
     - 50.0%
   * - Metal2
     - 41.4%
     - 32.7%
     - 44.7%
   * - Metal3
     - 47.7%
     - 35.3%
     - 55.1%
   * - Metal4
     - 48.3%
     - 36.5%
     - 55.6%
   * - Metal5
     - 48.4%
     - 35.7%
     - 55.6%

GatPoly covers 17.5% of the chip. Sign-off's DRC check of this GDS, with the density rules, found one marker, AFil.g2 at 22.775% in the window at (400, 400) um. Every metal window passed, no rule of the fill shapes themselves (MFil.a2, MFil.c, off-grid) was broken, and the whole-chip figures of the deck's density log equal those above.

With the wider fill cells placed first, the GDS of run signoff-closure (commit 503e6f3) gives the figures below, measured in the same way, and the density deck of that run found no window outside its limits. Its Activ window beside the keep-out passed by 0.08 point, and the decap cells of section Activ beside the keep-out raised the margin to 2.25 points in run signoff-1.1. The metal figures below are those of release 1.0 and were not measured again.

.. list-table::
   :header-rows: 1

   * - layer
     - whole chip
     - lowest window
     - highest window
   * - Activ
     - 38.7%
     - 25.1%, beside the keep-out
     - 44.2%
   * - GatPoly
     - 20.3%
     - 11.9%
     - 28.4%
   * - Metal1
     - 44.3%
     - 33.8%
     - 50.0%
   * - Metal2
     - 41.3%
     - 32.7%
     - 44.8%
   * - Metal3
     - 47.8%
     - 35.3%
     - 55.0%
   * - Metal4
     - 48.3%
     - 36.3%
     - 55.6%
   * - Metal5
     - 48.5%
     - 36.0%
     - 55.7%

Test
----

The design has full scan with ``sg13g2_sdfrbp`` flops in four chains, each with its own ``scan_in`` and ``scan_out`` pad on the south edge. The chains are stitched by location after the first global placement and ordered again by clock leaf after the tree (section Scan chain order), and the longest chain must be at most 10% longer than the shortest. Each chain ends on a rising-edge register of ``clk_core``, never on the first stage of a synchronizer. From release 1.4 that register feeds its ``scan_out`` pad through ``vfb_scan_hold``, an ``and2`` per chain with ``test_mode``, so the pads are 0 in operation. The RTL ties the gates' chain inputs to 0, and the stitching connects the last register there.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - falling-edge registers at the scan-in end
   * - 0
     - 2608
     - none
   * - 1
     - 2608
     - none
   * - 2
     - 2608
     - 1 (``spi_miso``)
   * - 3
     - 2605
     - 22 (detection outputs and the detection queue's read pointer)

These are the lengths of the final layout (run record signoff-1.1, the same as in release 1.0), 10,429 registers in all, with the longest chain 0.1% longer than the shortest. A load of 2608 shifts takes 104 us at 25 MHz.

Clock gates hold open while the chains shift and pass or stop the clock by their enable in capture (section Clock gates).

In test mode ``vfb_clock_mux`` gives ``clk`` to the roots of ``clk_vid``, ``clk_spi`` and ``clk_det``, and ``vfb_reset_sync`` passes ``rst_n`` directly. The SPI frame reset takes ``rst_n`` alone in test mode. The inversion for the falling-edge registers comes after the clock mux, and those registers stay falling-edge registers in test mode.

Falling-edge registers are placed at the scan-in end of a chain, ahead of every rising-edge register. In the other order a rising-edge register and the falling-edge register after it take the same bit on one shift pulse, and the bit captured in the falling-edge register is lost. At the scan-in end the falling-edge registers sample ``scan_in`` and ``scan_en`` at the falling edge of ``clk``, 20 ns after the rising edge at 25 MHz. NEATH-VFB interface, section Board timing, therefore lets the tester change those inputs only from 2 ns to 10 ns after a rising edge, and mode ``shift`` sets the same input delays. The first falling-edge register takes a bit half a period after the tester applies it, and the first rising-edge register takes it half a period after the last falling-edge one. A chain that starts with falling-edge registers therefore delivers each bit at ``scan_out`` one shift earlier than its length, however many such registers it has. NEATH-VFB integration notes, section Scan, gives the count for each chain.

The scan shift simulation (``make scan-shift``) shifts every chain of the placed netlist at once. It checks that every register of the netlist is a scan register in exactly one chain, that falling-edge registers sit only at the scan-in end, the state of every register after a load of random bits and after a load of their complement, and every bit unloaded at ``scan_out``. In test mode ``spi_miso`` shows the first register of chain 2, the SPI target's output register, and the check compares the pin with that register at every shift after finding in the netlist the register that drives the pad.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - result
   * - cells
     - about 52,000 at four lanes (the specification estimates about 31,000), with ``LANES`` from 3 to 6
     - 52,018 at four lanes (run record lanes)
   * - starting utilization
     - 52%, with the outline from the formula above
     - 51.9% in the 2667.84 x 2162.16 um core (``make synth``), 53.4% placed with tie cells, trees and repair (``make check-floorplan``, run record signoff-1.1)
   * - SRAM read, S2 to S3
     - 8.474 - 6.45 access - 0.30 OCV - 0.25 uncertainty - 0.30 setup = 1.17 ns for the ``A_DOUT`` wire and any lateness of the macro's clock against the read register's
     - about 1.1 ns at placement with ideal clocks (run record place-wide); +2.252 ns for ``e0`` at sign-off with each register beside its pin and the macro clocked at least 1.5 ns ahead of its input registers (run record signoff-1.1)
   * - farthest bank to age register, S3 to S4
     - 8.474 - 0.5 clock to output - 1.0 select - 0.25 uncertainty - 0.3 setup - 0.2 OCV = 6.2 ns for about 2.1 mm of repeated wire
     - 4.80 ns of slack for ``e0`` at placement with ideal clocks (run record place-wide); +4.987 ns at sign-off (run record signoff-1.1)
   * - bank address to lane input
     - 5 cycles for every bank
     - 5 cycles for each of the twelve banks on the RTL (``make latency``) and on the final netlist (``make latency-netlist``, run record signoff-1.1)
   * - pass throughput
     - ``4 * ceil(128 / LANES)`` cycles, which is 172, 128, 104 and 88 for 3 to 6 lanes, against a line of at least 377 cycles
     - 128 cycles (testbench run ``workload``, ``FIGURE line_cycles 128``)
   * - detection port
     - 94 records in a 377-cycle line
     - derived above
   * - detection outputs
     - ``D`` between -5.9 ns and 3.7 ns
     - 3.252 ns of setup slack at placement with the measured pad latency (run record place-wide); at sign-off the outputs change 8.175 to 10.280 ns after the ``det_clk`` edge at the slow corner (run record signoff-1.1)
   * - ``det_ready``
     - about 6 ns setup at the slow corner and 2 ns hold at the fast one, on the rising edge of ``clk_det``
     - 8.535 ns of setup needed at the slow corner and no hold at the fast one (run record signoff-1.1)
   * - ``spi_miso``
     - about 6.5 ns of the 20 ns
     - 7.594 ns at the slow corner (run record signoff-1.1)
   * - SPI read round trip
     - four SCK periods to spare at 20 MHz
     - derived above, and reads of a changing register pass in testbench run ``stalls``
   * - ingest queue
     - four line slots against two needed during the longest zero fill
     - derived below
   * - static IR drop
     - 36 mV per rail at 1.2 V, one level, no share to another
     - 6.13 mV on ``vdd`` and 4.85 mV on ``vss`` at 66.33 mW (run record signoff-1.1)
   * - scan chains
     - four, longest at most 10% longer than the shortest
     - 2608, 2608, 2608 and 2605 registers, flushed on the final netlist (``make scan-shift``, run record signoff-1.1)

The ingest queue holds four lines. The longest zero fill is 255 lines, when a scan starts again right after window line 0. At two words a cycle it takes 255 x 4 / 2 = 510 cycles, or 4.32 us. The 40 MHz video brings at most 173 samples in that time, which start at most two window lines because a line is at least 128 samples. That is two line slots, half the queue. The wait for the old scan's last pass (128 cycles, about 43 samples) runs during the fill.
