NEATH-VFB interface
===================

NEATH-VFB takes 8-bit radar video on a source-synchronous bus, keeps six scans of a 256-line by 128-cell guard-zone window, and sends a 32-bit detection record for every cell whose best velocity hypothesis scores at or above a programmed threshold. A host configures it over SPI. This document gives what is seen at the pins and in the registers, fully enough to verify the chip from. The reference model in ``model/`` follows it.

Numbers in this document are decimal unless written with ``0x``. Bit fields are written high to low, as ``[15:8]``. A line is an azimuth line and a cell is a range cell.

Pins
----

Every signal pin is a pad of the kit's I/O library. Every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - own
     - north
     - core clock, 118 MHz; scan clock in test mode
   * - ``rst_n``
     - in
     - async
     - north
     - chip reset, active low
   * - ``vid_clk``
     - in
     - own
     - west
     - video clock, 40 MHz at most
   * - ``vid_data[7:0]``
     - in
     - ``vid_clk``
     - west
     - amplitude sample, unsigned
   * - ``vid_valid``
     - in
     - ``vid_clk``
     - west
     - a sample is present in this cycle
   * - ``vid_sol``
     - in
     - ``vid_clk``
     - west
     - this sample is the first of a line
   * - ``vid_sos``
     - in
     - ``vid_clk``
     - west
     - this sample is the first of a scan
   * - ``det_clk``
     - out
     - own
     - east
     - forwarded detection clock, ``clk`` divided by 2
   * - ``det_data[15:0]``
     - out
     - ``det_clk``
     - east
     - one half of a detection record
   * - ``det_valid``
     - out
     - ``det_clk``
     - east
     - ``det_data`` holds a beat
   * - ``det_last``
     - out
     - ``det_clk``
     - east
     - the beat is the second beat of a record
   * - ``det_ready``
     - in
     - ``det_clk``
     - east
     - the host takes a beat at the next rising edge of ``det_clk``
   * - ``spi_sck``
     - in
     - own
     - north
     - SPI clock, mode 0, 20 MHz at most
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - north
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - north
     - SPI data out, driven at all times, 0 outside a read's data bits
   * - ``irq``
     - out
     - ``clk``
     - north
     - interrupt, active high level
   * - ``test_mode``
     - in
     - static
     - south
     - 1 selects test mode
   * - ``scan_en``
     - in
     - ``clk``
     - south
     - 1 shifts the scan chains
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - south
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - south
     - scan chain outputs

``test_mode`` must be 0 and ``scan_en`` 0 in operation. With ``test_mode`` at 1 every register is clocked by ``clk`` and every reset is driven by ``rst_n`` directly.

From release 1.4 every ``scan_out`` pin is 0 while ``test_mode`` is 0, whatever the chains hold and whatever ``scan_en`` does. With ``test_mode`` at 1 each pin shows the last register of its chain. Up to release 1.3 the pins showed the chains' last registers in both modes.

Board timing
------------

All figures are at the pins.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - requirement
   * - ``vid_data``, ``vid_valid``, ``vid_sol``, ``vid_sos``
     - ``vid_clk`` rising
     - valid from 6 ns before to 3 ns after the edge
   * - ``det_data``, ``det_valid``, ``det_last``
     - ``det_clk`` rising
     - the host needs 4 ns setup and 2 ns hold, with 0.5 ns of board skew
   * - ``det_ready``
     - ``det_clk`` rising
     - changes only from 1 ns to 5 ns after a rising edge
   * - ``spi_mosi``
     - ``spi_sck`` rising
     - changes only from 10 ns after an edge to 10 ns before the next
   * - ``spi_cs_n``
     - ``spi_sck`` rising
     - falls at least 50 ns before the first rising edge of a frame, rises at least 25 ns after its last falling edge, and stays high for at least 50 ns
   * - ``spi_miso``
     - ``spi_sck`` falling
     - valid within 20 ns of the edge
   * - ``rst_n``
     - none
     - low for at least 100 ns; the first SPI frame starts at least 100 ns after it rises
   * - ``scan_en``, ``scan_in``
     - ``clk`` rising, test mode
     - change only from 2 ns to 10 ns after the edge, at 25 MHz, because falling-edge registers at the scan-in end of a chain sample at mid-period
   * - ``scan_out``
     - ``clk`` rising, test mode
     - valid 10 ns before the next edge
   * - other pins, test mode
     - ``clk`` rising
     - driven and strobed like ``scan_in`` and ``scan_out``; ``rst_n`` changes only while ``clk`` is stopped
   * - ``irq``
     - ``clk`` rising
     - a level that the host samples asynchronously; it is timed to reach the pin 1 ns before the end of the ``clk`` period that follows the core clock's arrival at the registers, so that its delay is bounded

Video ingest
------------

A sample is taken at each rising edge of ``vid_clk`` at which ``vid_valid`` is 1. ``vid_sol``, ``vid_sos`` and ``vid_data`` are read only with ``vid_valid``. A sample with ``vid_sos`` at 1 starts a scan and a line, whatever ``vid_sol`` is.

Within a scan, lines are counted from 0 at the sample with ``vid_sos`` and samples from 0 at each line's first sample. Both counts stop at 65,535. Later samples of the line count as sample 65,535, and each replaces its cell unless the line has ended at cell 127. The window is the 256 lines from line ``WIN_AZ_START`` and, within each, the 128 samples from sample ``WIN_RG_START``. Window line ``a`` (0 to 255) and window cell ``r`` (0 to 127) are the line and sample less these starts.

Each window sample ``x`` is quantized against the thresholds ``T1``, ``T2`` and ``T3`` as

   q = (x >= T1) + (x >= T2) + (x >= T3)

so ``q`` is 0 to 3 whatever the order of the thresholds. Cells pack 32 to a 64-bit word. Word ``w`` of a line holds cells ``32w`` to ``32w + 31``, with cell ``32w + i`` in bits ``[2i+1:2i]``.

A window line ends at its cell 127, at the next line start, or at the next scan start, whichever comes first. A line reaches the core after 4 further rising edges of ``vid_clk`` (3 when the next line or scan start ends it), so a line that ends as ``vid_clk`` stops waits, with its pass and any scan end, until the clock runs again. A line that ends before cell 127 is a short line. Its missing cells are 0 and it is counted in ``SHORT_LINES``. A window line that has started always yields its four words, so a window line of which no cell lies inside the line (a line shorter than ``WIN_RG_START`` samples) yields four zero words and is also short.

The ingest holds 16 words, four lines. A window line is dropped whole when, at its start, fewer than four words of room are left. A dropped line is counted in ``LINES_DROPPED`` and sets ``IRQ_STATUS.dropped``, and is not counted as short. It reads as zeros in the history, like a line that never arrived. No window line is dropped while every window line lasts at least 128 ``vid_clk`` cycles at up to 40 MHz, each scan has at least 8 window lines, the host takes every beat and the passes send no more records than the port carries while the lines arrive (94 a line). Other traffic can drop lines, and each drop is counted.

After ``rst_n`` or an ingest reset the ingest takes nothing until the next scan start.

Settings
~~~~~~~~

``WIN_AZ_START``, ``WIN_RG_START``, ``THRESH_LO`` and ``THRESH_HI`` are written in the core and take effect in the ingest at the first scan start after the write has reached it, which is at most about 4 ``vid_clk`` and 4 ``clk`` cycles after the SPI frame ends when no earlier settings write is still crossing. A write made while an earlier one is crossing follows it once the earlier one is acknowledged. A scan therefore always uses one set of settings. The first scan that uses new settings clears the valid bits of every history slot (see below), so records resume once five whole scans have been taken with the new settings. Writing a setting with its present value counts as a change.

Scan history
------------

The history holds six scans in six slots. The newest scan is written into the slot that held the oldest. Age 0 is the newest scan, and age ``k`` (1 to 5) the scan ``k`` scans before it.

A scan starts in the history with the first word that the ingest took after a scan start. A scan ends when its line 255 has been written or when the next scan starts. Lines of a scan that did not arrive, whether past the last line before the next scan start, skipped, or dropped, are written as zeros. They get no pass and no records. The write takes two words a cycle.

A slot is valid once a whole scan has been written into it. Records are sent for a line only while the slots of ages 1 to 5 are all valid. Every valid bit is cleared by

- ``rst_n`` and the engine reset,
- the first scan that uses new settings,
- the first scan after an ingest reset,
- a scan start at which one or more whole scans were skipped, because every line of them was dropped or the ingest was in reset.

The first scan after a clear is number 0 in the record, and each later scan adds 1. Which scan is number 0 after the engine reset is given in section Resets. A scan cut off by the engine reset does not end in the history, so it neither counts in ``SCANS`` nor sets ``IRQ_STATUS.scan_done``.

Hypotheses
----------

The grid holds 128 entries. Entry ``h`` is a 16-bit word written through ``GRID_INDEX`` and ``GRID_DATA``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[15:8]``
     - ``va``
     - azimuth velocity, signed, quarter lines a scan
   * - ``[7:0]``
     - ``vr``
     - range velocity, signed, quarter cells a scan

A pass scores the first ``H`` entries, ``H`` = ``GRID_COUNT`` (1 to 128; 0 gives no pass, and larger values count as 128). A target on hypothesis ``h`` at line ``a`` and cell ``r`` of the newest scan was at line ``a - La(h, k)`` and cell ``r - Lr(h, k)`` of the scan of age ``k``, where

   La(h, k) = floor((k * va + 2) / 4),   Lr(h, k) = floor((k * vr + 2) / 4)

are the offsets rounded to whole lines and cells, half up.

Hypotheses are taken in groups of ``LANES`` (4 in this chip): group ``g`` holds entries ``g * LANES`` to ``g * LANES + LANES - 1`` that are below ``H``. Every member of a group reads one line and one pair of adjacent words of each older scan, so a member counts only where the group rule holds. For each age ``k`` from 1 to 5, let ``D(k)`` be the least ``Lr(h, k)`` over the group and ``j(k) = floor(D(k) / 32)``. Member ``h`` is valid when, for every ``k``,

- ``Lr(h, k) <= 32 * j(k) + 32``, and
- ``La(h, k)`` equals ``La`` of the group's first member.

An invalid member gives no score, and sets ``STATUS.grid_error`` and ``IRQ_STATUS.grid_error``. Four adjacent quarter-cell velocities of one sign with one azimuth velocity make a valid group unless, at some age, their offsets do not fit one interval from ``32j`` to ``32j + 32``. For example, ``vr`` of 24 to 27 gives age-5 offsets of 30, 31, 33 and 34 and is not valid, so the grid must be chosen with the rule in view.

Scores and records
------------------

For the newest line ``a`` and each cell ``r``, hypothesis ``h`` scores

   S(h, r) = q0(a, r) + sum over k = 1 to 5 of qk(a - La(h, k), r - Lr(h, k))

where ``qk`` is the quantized cell of the scan of age ``k``, and a line or cell outside 0 to 255 or 0 to 127 reads 0. ``S`` is 0 to 18. The best score of a cell is the highest ``S`` over the valid hypotheses, and its hypothesis is the lowest ``h`` that reaches it. A cell with no valid hypothesis has no best score.

A pass runs for each window line that arrived whole. A line gets a pass if ``CTRL.run`` is 1 and ``H`` is not 0 when the engine takes it, once its four words are in the newest-line register and the previous pass has left the lanes. A line taken while run is 0 gets none. A pass sends a record for each cell whose best score is at least ``DET_THRESH``, provided the slots of ages 1 to 5 are valid. ``GRID_COUNT`` and ``DET_THRESH`` are read once at the start of each pass. Records leave in the order of the lines, and by cell within a line.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:24]``
     - window line ``a``
   * - ``[23:17]``
     - window cell ``r``
   * - ``[16:10]``
     - hypothesis ``h``
   * - ``[9:5]``
     - best score
   * - ``[4:0]``
     - scan number, modulo 32

A 128-hypothesis pass takes 128 ``clk`` cycles, one group of four a cycle, and ``PASS_CYCLES`` holds the longest pass seen, stalls included. With the host ready, a pass of ``H`` hypotheses takes exactly ``4 * ceil(H / 4)`` cycles when each segment has at least 10 groups (``H`` from 37 to 128) and the pass sends at most 8 records. More records can lengthen it. A smaller grid takes longer, because a segment may start only once the records of the segment before the previous one have reached the detection queue, and a group needs 10 cycles from issue to the reduction. A pass may start late when the detection port is slow: the engine starts each 32-cell segment only once the records of the segment before the previous one are in the detection queue. When lines then arrive faster than passes end, the ingest drops lines as above.

Detection port
--------------

``det_clk`` runs at half the ``clk`` rate whenever ``clk`` runs and ``rst_n`` is high. It is held low while ``rst_n`` is low and toggles from the third rising edge of ``clk`` after ``rst_n`` rises. A record leaves as two beats, ``[31:16]`` first with ``det_last`` at 0, then ``[15:0]`` with ``det_last`` at 1. A beat is transferred at a rising edge of ``det_clk`` at which ``det_valid`` and ``det_ready`` are both 1. ``det_data``, ``det_valid`` and ``det_last`` change only after a falling edge of ``det_clk``, half a period before the host's sampling edge. ``det_valid`` stays 1 and the beat stays unchanged until the beat is taken. The port carries one beat a ``det_clk`` cycle, so one record every four ``clk`` cycles.

The chip queues 8 records. Records are never dropped at the port: a full queue holds up the engine.

SPI
---

The target works in mode 0: ``spi_sck`` idles low, both ends sample on the rising edge and change on the falling edge, and bits go most significant first. A frame starts when ``spi_cs_n`` falls and ends when it rises.

The first byte is the command: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 are the register address.

- A write follows the command with 16 data bits. Every further 16 bits in the same frame write the same address again, which loads the grid in one frame. Bits after the last whole 16 are discarded.
- A read follows the command with one turnaround byte, whose MOSI bits are ignored, and then 16 data bits on ``spi_miso``. The value is taken in the core during the turnaround byte. ``spi_miso`` is 0 outside the data bits, and after them, while ``spi_cs_n`` is low.

``spi_miso`` is driven at all times by a push-pull pad. With ``test_mode`` at 0 it is 0 while ``spi_cs_n`` is high, while ``rst_n`` is low, and in every bit of a frame except a read's 16 data bits. With ``test_mode`` at 1 the frame reset follows ``rst_n`` alone, so ``spi_miso`` shows the SPI target's output register whatever ``spi_cs_n`` is, and in shift it carries the first register of chain 2. A board that shares one MISO line between several targets must add its own three-state buffer, gated by ``spi_cs_n``, because no three-state pad of the PDK is characterized for the 10 pF load. The frame's bit count and shift register are held in reset while ``spi_cs_n`` is high or ``rst_n`` is low, so the first rising edge of ``spi_sck`` after ``spi_cs_n`` falls is always the first bit of a frame. A frame during which ``rst_n`` is low is lost. Edges after ``rst_n`` rises and before ``spi_cs_n`` rises are taken as a new frame, so the host ends the frame first.

A write reaches the register within 4 ``clk`` cycles of the rising edge of its last data bit. Two writes in one frame are 16 SCK cycles apart, so every write lands.

Registers
---------

Registers are 16 bits. Unused bits read 0 and ignore writes. An address not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - read
     - ``0x5646``
     - chip identifier
   * - ``0x01``
     - ``CTRL``
     - read, write
     - ``0x0000``
     - ``[0]`` run, ``[1]`` engine reset, ``[2]`` ingest reset, ``[3]`` detection reset
   * - ``0x02``
     - ``STATUS``
     - read
     - ``0x0000``
     - ``[0]`` busy, ``[1]`` slots valid, ``[2]`` grid error (sticky), ``[3]`` refused write (sticky)
   * - ``0x03``
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - ``0x0000``
     - ``[0]`` dropped, ``[1]`` grid error, ``[2]`` refused write, ``[3]`` scan done, ``[4]`` record (from release 1.2), ``[5]`` queue full (from release 1.5)
   * - ``0x04``
     - ``IRQ_ENABLE``
     - read, write
     - ``0x0000``
     - same bits as ``IRQ_STATUS``
   * - ``0x05``
     - ``WIN_AZ_START``
     - read, write
     - ``0x0000``
     - first window line of a scan
   * - ``0x06``
     - ``WIN_RG_START``
     - read, write
     - ``0x0000``
     - first window sample of a line
   * - ``0x07``
     - ``THRESH_LO``
     - read, write
     - ``0x8040``
     - ``[7:0]`` T1, ``[15:8]`` T2
   * - ``0x08``
     - ``THRESH_HI``
     - read, write
     - ``0x00C0``
     - ``[7:0]`` T3
   * - ``0x09``
     - ``DET_THRESH``
     - read, write
     - ``0x000C``
     - ``[4:0]`` least best score that sends a record
   * - ``0x0A``
     - ``GRID_COUNT``
     - read, write
     - ``0x0080``
     - ``[7:0]`` hypotheses in a pass
   * - ``0x0B``
     - ``GRID_INDEX``
     - read, write
     - ``0x0000``
     - ``[6:0]`` entry that ``GRID_DATA`` reaches
   * - ``0x0C``
     - ``GRID_DATA``
     - read, write
     - entry value
     - entry ``GRID_INDEX``; a write then adds 1 to ``GRID_INDEX``, modulo 128
   * - ``0x0F``
     - ``REVISION``
     - read
     - ``0x0116`` (release 1.6)
     - ``[15:8]`` part number, ``0x01``; ``[7:4]`` major and ``[3:0]`` minor release (from release 1.4)
   * - ``0x10``
     - ``LINES_DROPPED``
     - read, write clears
     - ``0x0000``
     - lines dropped at the ingest, stops at ``0xFFFF``
   * - ``0x11``
     - ``SHORT_LINES``
     - read, write clears
     - ``0x0000``
     - short window lines, stops at ``0xFFFF``
   * - ``0x12``
     - ``RECORDS``
     - read, write clears
     - ``0x0000``
     - records whose second beat was taken, modulo 65,536
   * - ``0x13``
     - ``SCANS``
     - read, write clears
     - ``0x0000``
     - scans ended in the history, modulo 65,536
   * - ``0x14``
     - ``PASS_CYCLES``
     - read, write clears
     - ``0x0000``
     - longest pass in ``clk`` cycles, from its first group to its last, both counted, stops at ``0xFFFF``

``REVISION`` tells releases apart. It reads ``0x0114`` in release 1.4, ``0x0115`` in release 1.5 and ``0x0116`` in release 1.6, and a later release made by a change to the metal and via layers alone gives its own value in bits 7 to 0. Releases 1.0 to 1.3 have no ``REVISION`` register, so address ``0x0F`` reads 0 there, and a host that reads 0 must treat the chip as release 1.3 or older: ``IRQ_STATUS`` bit 4 then exists only if the chip is release 1.2 or 1.3, which the host cannot tell from release 1.1 by reading. The value is fixed by cells, not by a register, so it reads the same in the first ``clk`` cycle after every reset and needs no clock.

.. list-table::
   :header-rows: 1

   * - release
     - ``REVISION``
     - made by
   * - 1.0 to 1.3
     - no register, address ``0x0F`` reads ``0x0000``
     - 
   * - 1.4
     - ``0x0114``
     - a full set of masks
   * - 1.5
     - ``0x0115``
     - the metal and via layers of release 1.4 changed
   * - 1.6
     - ``0x0116``
     - a full set of masks

The grid entries are not reset. ``irq`` is 1 while any bit is 1 in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. ``IRQ_STATUS.scan_done`` is set each time a scan ends in the history. An event in the same cycle as a write that clears its bit leaves the bit set.

From release 1.2, ``IRQ_STATUS.record`` (bit 4) is set each time the second beat of a record is taken at the detection port, which is the event that ``RECORDS`` counts, so a host can wait for records on ``irq`` instead of polling ``RECORDS``. The bit is set at the first rising edge of ``clk`` after the rising edge of ``det_clk`` at which the second beat is taken. ``RECORDS`` counts the record at the same edge, and a write that clears ``RECORDS`` at that edge loses the count but still sets the bit. ``IRQ_ENABLE`` bit 4 passes the bit to ``irq`` like the other bits, and ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``clk`` cycle later for every bit, so ``irq`` rises two ``clk`` cycles after the ``det_clk`` edge that took the beat.

Only ``rst_n`` and a write of 1 clear the bit. The detection reset leaves it as it is. A record whose second beat is taken before ``det_valid`` falls is counted and sets the bit, even after ``CTRL`` bit 3 reads 1. A record of which only the first beat was taken by then is lost and sets nothing.

A host clears bit 4 before it reads ``RECORDS``. A record counted after the clear lands sets the bit again, so no record is left without an interrupt. The bit merges records while it is set, so ``RECORDS`` and not the number of interrupts gives the count. A host writes 0 to unused bits. Software written for release 1.1 that writes 1 to bit 4 of ``IRQ_ENABLE`` gets ``irq`` from every record on release 1.2, so it must leave that bit at 0. In release 1.1 bit 4 of both registers reads 0 and ignores writes.

From release 1.5, ``IRQ_STATUS.queue_full`` (bit 5) tells the host that the detection queue holds up the engine, before lines are lost. The reduction offers each record to the queue, and the queue takes it unless it already holds 8 records or the detection reset is 1. The bit is set at every rising edge of ``clk`` that ends a cycle in which the reduction offers a record, the queue holds 8 records and ``CTRL`` bit 3 is 0. The record that the port is sending stays in the queue until its second beat is taken, so it counts among the 8. The engine then waits, and the ingest drops lines once its own queue fills, which ``IRQ_STATUS.dropped`` reports later. The queue empties at one record every four ``clk`` cycles at most, so the bit can be set while the host takes every beat, whenever passes send records faster than that. ``IRQ_ENABLE`` bit 5 passes the bit to ``irq`` like the other bits, so ``irq`` rises one ``clk`` cycle after the edge that sets the bit.

The reduction keeps offering its record while the queue stays full, so the bit is set again at every edge of the wait. A write of 1 to bit 5 clears it only at an edge that ends a cycle without the event, and a write that lands during the wait leaves the bit set. A host therefore takes beats until the engine runs again, and then clears the bit.

Only ``rst_n`` and a write of 1 clear the bit. It is 0 in the first ``clk`` cycle after ``rst_n`` rises, and the reduction holds no record then. The resets of ``CTRL`` leave the bit as it is. The detection reset empties the queue and stops the event from the first ``clk`` edge after its write lands. The engine reset withdraws the reduction's record at that edge, which can still set the bit, and no later edge sets it while the reset lasts.

Software written for release 1.4 is unaffected as long as it writes 0 to unused bits, as required: bit 5 of ``IRQ_ENABLE`` stays 0, so ``irq`` behaves as in release 1.4. Such software can read bit 5 of ``IRQ_STATUS`` as 1, and must mask it. In release 1.4 and earlier bit 5 of both registers reads 0 and ignores writes.

``STATUS.busy`` is 1 from the start of a pass until its last group has left the engine. ``STATUS.slots_valid`` is 1 while the slots of ages 1 to 5 are valid. The sticky bits of ``STATUS`` are cleared only by ``rst_n``, and ``IRQ_STATUS`` carries the same events in bits that the host clears.

``CTRL.run`` at 0 stops the engine at the end of the pass in progress. Lines are still written into the history, so the scans stay whole. A write to ``GRID_DATA`` or ``GRID_COUNT`` while ``CTRL.run`` or ``STATUS.busy`` is 1 is refused: nothing changes, ``GRID_INDEX`` included, and ``STATUS.refused`` and ``IRQ_STATUS.refused`` are set.

Resets
------

Each reset bit of ``CTRL`` holds its unit in reset while it is 1. The host writes it to 1 and then to 0.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - after it ends
   * - ``rst_n`` low
     - every register to its reset value; the SPI frame as below
     - the ingest waits for a scan start; the history for its first scan
   * - engine reset
     - stops the pass in progress and discards its records that are not yet queued; clears the slot valid bits and the scan number; empties the newest-line store. The history takes and discards every line that the ingest queues, so video during the reset drops no line
     - the history discards lines until the first window line of a scan, which starts scan 0, also when that scan started during the reset; counters and registers keep their values
   * - ingest reset
     - empties the ingest queue, resetting its write and read pointers together; drops the line in progress without counting it
     - the ingest waits for a scan start, and that scan clears the slot valid bits
   * - detection reset
     - empties the detection queue, resetting its write and read pointers together; ``det_valid`` goes to 0 at the next falling edge of ``det_clk``, so the host's setup and hold still hold, and a record of which one beat was taken is lost
     - the port sends the next record queued after the reset ends; the engine waits while the reset lasts
   * - ``spi_cs_n`` high
     - resets the SPI frame's bit count and shift register
     - the next rising edge of ``spi_sck`` is the first bit of a frame

No port takes a transfer while the logic behind it is in reset: the ingest ignores video, the detection port holds ``det_valid`` at 0, and a register write or read waits in the SPI clock domain until the core leaves ``rst_n``'s reset, which takes 3 ``clk`` cycles. Each unit takes a transfer in the first cycle after its reset ends: a video sample with ``vid_sos`` in the first ``vid_clk`` cycle after the ingest's reset synchronizer releases, the detection port, which offers a waiting record at the third falling edge of ``det_clk`` after the write that clears bit 3 lands, and an SPI frame 100 ns after ``rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write of ``DET_THRESH`` during a pass
     - the pass uses the old value; the next pass the new one
   * - SPI write of a window or threshold register during a scan
     - the scan in progress keeps the old settings; the next scan uses the new ones and clears the valid bits
   * - SPI write of ``GRID_DATA`` or ``GRID_COUNT`` while running
     - refused, as above
   * - SPI write of ``CTRL`` setting run to 0 during a pass
     - the pass ends and sends its records; no new pass starts
   * - SPI read of a counter that changes
     - the value at one ``clk`` cycle during the turnaround byte; which cycle is free
   * - SPI write that clears a counter in the cycle that it counts
     - the count is lost; the counter reads 0 afterwards
   * - SPI write of 1 to ``IRQ_STATUS`` bit 4 while a record's second beat is taken (from release 1.2)
     - a write that lands at the ``clk`` edge that sets the bit leaves it set, and ``RECORDS`` counts the record. At the pins, a record whose second beat is taken more than 3 ``clk`` cycles after the rising edge of ``spi_sck`` of the write's last data bit leaves bit 4 set, and one taken no later than 1 ``clk`` cycle after that edge is cleared by the write. Between the two, either outcome is allowed
   * - SPI write that clears ``RECORDS`` at the edge that sets ``IRQ_STATUS`` bit 4 (from release 1.2)
     - the count is lost and the bit is set
   * - ``CTRL`` write of the detection reset while a record's second beat waits (from release 1.2)
     - a second beat taken before ``det_valid`` falls counts and sets bit 4; otherwise the half record is lost and sets nothing
   * - SPI read of ``IRQ_STATUS`` while a record is taken (from release 1.2)
     - bit 4 as it stood at one ``clk`` cycle during the turnaround byte; which cycle is free
   * - new scan's first word against the old scan's last pass
     - the write waits until that pass has ended; the ingest queue holds the words
   * - next line's word against the pass of the line before
     - word ``w`` of the next line waits until segment ``w`` of the pass has left the lane inputs
   * - full detection queue
     - the engine waits before starting a segment; no record is lost. From release 1.5 a record offered to the full queue sets ``IRQ_STATUS`` bit 5
   * - SPI write of 1 to ``IRQ_STATUS`` bit 5 while the engine waits on the full detection queue (from release 1.5)
     - the bit stays set, because the event is present in the cycle that the write lands
   * - ``CTRL`` write of the detection reset while the engine waits on the full detection queue (from release 1.5)
     - the bit keeps its value, and no edge after the write's sets it while the reset lasts
   * - full ingest queue at a window line's start
     - the line is dropped whole and counted
   * - ingest reset while a line's count crosses
     - a short line's count crosses at the third rising edge of ``vid_clk`` after the sample that ends the line, and a dropped line's at the third after its first sample. A line whose count crosses after the rising edge of ``spi_sck`` of the write's last data bit may go uncounted; one whose count crosses at or before it is counted
   * - short line
     - padded with zeros, counted, passed as a whole line
   * - scan start before line 255
     - the remaining lines read as zeros and get no pass
