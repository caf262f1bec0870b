diff --git a/tb/README.rst b/tb/README.rst
index b69c589..7bf6b81 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,10 +49,12 @@ The probe copies each pad output into the bench at time 0, again 1 ps later and
 
 Registers are read at quiet points and compared with the model under a mask of the bits it can predict. The grid entries are not reset, so a ``GRID_DATA`` read of an entry that the run has not written since power-up is not compared. ``STATUS.busy`` is compared only where the run knows whether a pass is held up, and ``LINES_DROPPED`` only where no line can have been dropped. ``PASS_CYCLES`` must be 0 before the first pass, at least 4·ceil(H/4) for the largest count H used since it was cleared, and exactly 128 when only 128-hypothesis passes that the port did not hold up have run. While no interrupt is enabled, ``irq`` must stay 0 in every cycle.
 
-``REVISION`` must read ``0x0114`` wherever the registers are read. ``registers`` writes it with all ones, with its own value inverted and with zeros, and reads every register after the writes. Each reset run reads it in the first frame after its reset ends, a frame that starts without the random phase of the others. ``reset_chip`` ends with an ``rst_n`` pulse whose first frame, 100 ns after ``rst_n`` rises, is that read. ``reset_engine``, ``reset_ingest`` and ``reset_detect`` read it in the frame that follows the ``CTRL`` write that ends their reset, 50 to 55 ns after ``spi_cs_n`` rises.
+``REVISION`` must read ``0x0115`` wherever the registers are read. ``registers`` writes it with all ones, with its own value inverted and with zeros, and reads every register after the writes. Each reset run reads it in the first frame after its reset ends, a frame that starts without the random phase of the others. ``reset_chip`` ends with an ``rst_n`` pulse whose first frame, 100 ns after ``rst_n`` rises, is that read. ``reset_engine``, ``reset_ingest`` and ``reset_detect`` read it in the frame that follows the ``CTRL`` write that ends their reset, 50 to 55 ns after ``spi_cs_n`` rises.
 
 The model sets ``IRQ_STATUS.record`` (bit 4) at every second beat that the host takes, and keeps bit 4 of ``IRQ_ENABLE``. Every read of ``IRQ_STATUS`` and ``IRQ_ENABLE`` in every run therefore compares bit 4 as well. A run that takes records finds the bit set at its end, a run with no interrupt enabled keeps ``irq`` at 0 although the bit is set, ``registers`` reads bit 4 of ``IRQ_ENABLE`` back, and ``reset_chip`` reads the bit as 0 after ``rst_n`` has cut off records in flight.
 
+From release 1.5 the model also keeps ``IRQ_STATUS.queue_full`` (bit 5) and bit 5 of ``IRQ_ENABLE``. It does not predict the cycle in which the reduction offers a record to a full queue. That event needs 8 records in the queue and one offered, all of them records that the model expects and the host has not taken. The model counts these records after each line, and once the count reaches 8 it leaves bit 5 of ``IRQ_STATUS`` out of the comparison. The margin of one record covers a queue entry that is freed a few cycles after its take. Until then the bit must read 0. It is compared again after ``rst_n``, and after a write of 1 to it in a frame that starts with fewer than 8 records outstanding, because no record can then meet a full queue. Bit 5 of ``IRQ_ENABLE`` is compared in every read. A check of ``irq`` with bit 5 enabled where the model cannot tell the bit fails as a bench case.
+
 In ``stalls``, ``PASS_CYCLES`` must also cover the time for which the host held up a pass. Segment 3 of a pass starts only once the records of segments 0 and 1 are in the detection queue, and the chip holds at most 10 records (the queue of 8, a record at the port and one more as margin). All but the last 10 records of segments 0 and 1 have therefore been taken before the last group is issued, and the first group is issued before the first record of the line is shown. The least length of the pass is the time from the first beat of the line's first record to the take of the eleventh-last record of segments 0 and 1, in ``clk`` periods less 2.
 
 The quantizer sweep of ``stalls`` places, for each threshold and each data bit, the nearest sample below the threshold with the bit at 0 and the nearest at or above it with the bit at 1. With odd thresholds such samples exist for every bit, so any ``vid_data`` bit stuck at either value, or inverted, moves one of them across a threshold. With ``DET_THRESH`` at 0 every cell sends a record, and its best score moves with the newest cell, so the fault changes a record. The bench fails at the start if the thresholds leave a bit without such a sample.
@@ -72,6 +74,25 @@ The zero-delay simulation lands a write a fixed number of ``clk`` edges after th
 
 The detection reset is swept over a record's two beats. With a record waiting at the port and bit 4 clear, ``CTRL`` is written with ``0x0009``. The host takes the first beat at a time aimed at the write's landing plus an offset of -4 to +3 cycles, and the second beat 0, 1 or 2 ``det_clk`` cycles later. The beats that the detection sink took before ``det_valid`` fell sort the trial into three classes: no beat, the first beat only, or both beats with ``det_valid`` falling within two ``det_clk`` cycles of the second. A record whose second beat was taken must reach ``irq`` two cycles after the take and leave bit 4 at 1, and with one beat or none ``irq`` must not rise and bit 4 must read 0. ``RECORDS`` must equal the records taken, and after the reset the port must start with a first beat, since the half record is lost. ``det_valid`` must be 0 at every rising edge of ``det_clk`` more than 5 ``clk`` cycles after the write's last data bit, which allows the 4 cycles in which a write lands and the falling edge of ``det_clk`` that follows. Each reset may lose at most 9 records, and resets with no record taken between them add up. The trials go on until 16 have run, each class has 3 and one half record has had its second beat shown to the host, up to 40, and the run fails if a class is empty. It also reports how many second beats were taken at or after the ``clk`` edge at which a ``RECORDS`` clear lands, which stands for the landing of the ``CTRL`` write, but judges nothing by it.
 
+Queue-full interrupt
+--------------------
+
+The event that sets ``IRQ_STATUS.queue_full`` is inside the chip, and the bench does not reach into the design, so the event is bounded from the pins. While the host holds ``det_ready`` low, the chip holds every record that it has made and the host has not taken. A line of 8 records then fills the queue with no record offered. A line in which every cell crosses leaves the reduction offering a record to the full queue at every edge until a beat is taken, so every write that lands in that time meets the event.
+
+The cases run at the end of ``irq_record``, after its ``rst_n``. Only bit 5 of ``IRQ_ENABLE`` is set, so ``irq`` shows bit 5 alone. Five scans of three lines make the slots valid. Line 0 of every scan holds 8 still targets 15 cells apart, and with ``DET_THRESH`` at 18 line 0 of the sixth scan gives exactly 8 records and the other lines none. The cases follow in this order:
+
+1. The port is held and line 0 is sent. ``irq`` must stay 0 from the end of the line until 3 us after the first record has reached the port, and bit 5 must read 0.
+2. ``DET_THRESH`` is set to 0 and line 1 is sent, so its 128 records meet the full queue. ``irq`` must rise within 20 us, and bit 5 must read 1 in ``IRQ_STATUS`` and in ``IRQ_ENABLE``.
+3. Three writes of 1 to bit 5 land during the wait. ``irq`` must not fall in the 8 ``clk`` cycles after each frame, and bit 5 must read 1.
+4. ``IRQ_ENABLE`` is written with ``0x001F``, as software of release 1.4 writes it, with bits 0 to 4 of ``IRQ_STATUS`` clear. ``irq`` must fall one cycle after the write lands and stay 0, and the two registers must read ``0x001F`` and ``0x0020``. ``IRQ_ENABLE`` is then written with bit 5 alone, and ``irq`` must rise one cycle after that write lands.
+5. The detection reset is written during the wait, and ``irq`` must not fall. A write of ``0x001F`` to ``IRQ_STATUS`` must leave ``irq`` at 1. A write of 1 to bit 5 must then bring ``irq`` to 0 one cycle after it lands, a read 3 us later must find bit 5 at 0, and ``irq`` must stay 0 until the write that ends the reset has landed. ``REVISION`` is read in the next frame. The records left then fill the queue again, and ``irq`` must rise. At most 9 records may be lost.
+6. The host takes beats until fewer than 8 records are outstanding, so the engine has run again and no record can meet a full queue. A write of 1 to bit 5 must bring ``irq`` to 0 one cycle after it lands, and the bit must read 0 after the line has drained.
+7. The port is held again and line 2 is sent. Once ``irq`` has risen the engine reset is written, and ``irq`` must not fall. The writes of case 5 follow, with the same checks. The host then takes the queued records, which must arrive in order, and the reset ends.
+
+Before the ``rst_n`` of ``irq_record`` the port is held with more than 10 records waiting, and bit 5 must read 1. The write 100 ns after ``rst_n`` rises enables bits 4 and 5, and bit 5 must then read 0 with ``irq`` at 0.
+
+Where a case says one cycle after a write lands, the landing is the ``clk`` edge that the ``RECORDS`` clears of ``irq_record`` found. ``irq`` must keep its old level in the cycle that starts at that edge and show the new one in each of the 16 cycles that follow. The interface gives no delay from a line to its records, so the edge that sets bit 5 is not compared with a cycle, and the rise of ``irq`` in cases 2, 5 and 7 is bounded only by 20 us.
+
 Settings crossing
 -----------------
 
@@ -118,7 +139,7 @@ Runs
      - R5, R6 (throughput and the activity for power)
    * - ``registers``
      - reset values, a write 100 ns after ``rst_n`` rises, every register at all ones, zeros and a random value, unlisted addresses, the grid in one frame, stray and missing bits, a frame cut by ``spi_cs_n`` and one at once, refused grid writes, ``rst_n`` in mid-frame with and without edges after it, three scans, and ``REVISION`` written with all ones, its inverse and zeros
-     - read values, widths, the grid index and its wrap, W1C, counter clears, ``irq``, ``REVISION`` at ``0x0114`` with every other register unchanged by its writes
+     - read values, widths, the grid index and its wrap, W1C, counter clears, ``irq``, ``REVISION`` at ``0x0115`` with every other register unchanged by its writes
      - R3, reset of the SPI frame, ``REVISION`` (release 1.4)
    * - ``edges``
      - 28 valid groups from -25 to +24.75 cells a scan with targets on the first and last member of each at segment cells 0 to 2 and 29 to 31, then groups that break the rule (a member two word pairs away, a group straddling zero, the plain group of +4 to +7 cells a scan with targets on +7 at cells 29 to 31, mixed azimuth velocities), counts of 115, 116, 200, 37 and 0, and unit resets with no video; then entries 36 to 38 at +10 to +10.5 cells a scan and entry 39 at -25, with counts of 37, 38 and 39, a target on the last member and one on the first idle entry in the same scan; then the fastest inbound group (-32 to -31.25 cells a scan) alone over noise with ``DET_THRESH`` at 0
@@ -157,13 +178,86 @@ Runs
      - ``det_valid`` and ``irq`` low in reset, reset values, grid entries kept, the line in progress ignored, records return, ``REVISION`` in the first frame after ``rst_n``
      - R3, resets
    * - ``irq_record``
-     - the workload's grid and video over 9 scans with targets in scans 5 to 8, bit 4 enabled from scan 6 and a host that clears bit 4 and reads it and ``RECORDS`` at random phase while records leave; then every cell crossing with the port held and beats let through one at a time: a first beat alone, second beats aimed around the landing of a write that clears bit 4 and of one that clears ``RECORDS``, the detection reset swept over a record's two beats, the detection reset after a first beat with bit 4 set and with it clear, and ``rst_n`` after a first beat
-     - bit 4 set with ``irq`` at 0 while not enabled, kept by a write of 1 to bits 0 to 3, ``irq`` with bits 0 to 3 enabled and with bit 4; every second beat on ``irq`` two cycles after its take, no rise without one, no fall without a clearing write, each read of bit 4 against ``irq``, ``RECORDS`` equal to the sets seen; no set from a first beat, the same-cycle rule and its bounds at the pins, every second beat on ``irq`` while ``RECORDS`` is cleared, ``RECORDS`` within its bounds and the same edge reached, the takes, ``irq``, bit 4 and ``RECORDS`` after each detection reset of the sweep with every class reached, bit 4 kept by the detection reset and not set by a half record, cleared by ``rst_n``
-     - ``IRQ_STATUS.record`` (release 1.2)
+     - the workload's grid and video over 9 scans with targets in scans 5 to 8, bit 4 enabled from scan 6 and a host that clears bit 4 and reads it and ``RECORDS`` at random phase while records leave; then every cell crossing with the port held and beats let through one at a time: a first beat alone, second beats aimed around the landing of a write that clears bit 4 and of one that clears ``RECORDS``, the detection reset swept over a record's two beats, the detection reset after a first beat with bit 4 set and with it clear, and ``rst_n`` after a first beat while the engine waits on the full queue; then five scans of three lines and a sixth whose line 0 gives 8 records and whose lines 1 and 2 give 128 each with the port held, writes of 1 to bit 5 and of ``0x001F`` to ``IRQ_ENABLE`` and ``IRQ_STATUS``, and the detection and engine resets during the wait
+     - bit 4 set with ``irq`` at 0 while not enabled, kept by a write of 1 to bits 0 to 3, ``irq`` with bits 0 to 3 enabled and with bit 4; every second beat on ``irq`` two cycles after its take, no rise without one, no fall without a clearing write, each read of bit 4 against ``irq``, ``RECORDS`` equal to the sets seen; no set from a first beat, the same-cycle rule and its bounds at the pins, every second beat on ``irq`` while ``RECORDS`` is cleared, ``RECORDS`` within its bounds and the same edge reached, the takes, ``irq``, bit 4 and ``RECORDS`` after each detection reset of the sweep with every class reached, bit 4 kept by the detection reset and not set by a half record, cleared by ``rst_n``; bit 5 set before ``rst_n`` and clear after it, not set by a full queue with no record offered, set by a record offered to it, kept by a clear during the wait, by the resets of ``CTRL`` and by a write of ``0x001F``, cleared after the wait and during the resets with no set while they last, ``irq`` from bit 5 only with bit 5 of ``IRQ_ENABLE`` and one cycle after each write lands
+     - ``IRQ_STATUS.record`` (release 1.2), ``IRQ_STATUS.queue_full`` (release 1.5)
 
 Results
 -------
 
+Release 1.5
+~~~~~~~~~~~
+
+All twelve runs pass against the release 1.5 RTL with seed 1 in the sign-off bench check (17 of 17 items), which took 22 seconds, 19.1 of them in the runs. ``irq_record`` now simulates 1136 us in 3.0 seconds and reports ``queue full: irq rose 460.8, 84.7 and 603.7 ns after the first line, the detection reset's end and the second line``. It also passes with seeds 2 to 9, and with a ``clk`` period of 10 ns with seeds 1 and 3. The other eleven runs pass with seed 2, and they simulate the times of release 1.4. The release 1.4 bench stops in eleven runs on the release 1.5 RTL, at ``REVISION`` or at bit 5 of ``IRQ_STATUS``, and passes ``workload``. The project simulator was not run on release 1.5.
+
+Each new check was seen to fail on a copy of the release 1.5 RTL with one change. The copies are not kept. Each was run through all twelve runs, and the first failure is that of ``irq_record`` unless another run is named.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - failing runs
+     - first failure
+   * - ``REVISION`` built with 0x14 in its low byte
+     - ``registers``, ``reset_engine``, ``reset_ingest``, ``reset_detect``, ``reset_chip``, ``irq_record``
+     - ``REVISION reads 0x0114, expected 0x0115 (bits 0xffff compared)`` in ``registers``, and ``REVISION reads 0x0114 in the first frame after the engine reset, expected 0x0115`` and the same after the ingest and detection resets in their runs
+   * - the event without the full condition, at every record offered
+     - ``irq_record``
+     - ``irq rose with eight records in the chip and the port held, where none can meet a full queue``
+   * - the event from a full queue with no record offered
+     - ``irq_record``
+     - the same
+   * - the event from a record that the queue does not take, so that the detection reset raises it
+     - ``irq_record``
+     - ``irq is not 0 in every one of the 16 clk cycles after the one that a clear of bit 5 during the detection reset lands``
+   * - a write of 1 to bit 5 wins over the event in its cycle
+     - ``irq_record``
+     - ``irq fell after a write of 1 to IRQ_STATUS bit 5 that landed while the engine waited on the full queue``
+   * - bit 5 set at the first edge of a wait only
+     - ``irq_record``
+     - the same
+   * - bit 5 passed to ``irq`` whatever ``IRQ_ENABLE`` holds
+     - all but ``workload``, ``registers`` and ``reset_chip``
+     - ``irq rose with no second beat taken two clk cycles before it``, and ``irq is set while no interrupt is enabled`` in most of the others
+   * - bit 5 of ``IRQ_ENABLE`` not stored
+     - ``registers``, ``irq_record``
+     - ``IRQ_ENABLE reads 0x0010, expected 0x0030 (bits 0xffff compared)``, and ``IRQ_ENABLE reads 0x001f, expected 0x003f`` in ``registers``
+   * - bit 5 left out of ``irq``
+     - ``irq_record``
+     - ``irq did not rise after a line of 128 records with eight queued and the port held``
+   * - bit 5 reaching ``irq`` one cycle late
+     - ``irq_record``
+     - ``irq is not 0 in every one of the 16 clk cycles after the one that a write of 0x001F to IRQ_ENABLE lands``
+   * - bit 5 reaching ``irq`` through no register
+     - ``irq_record``
+     - ``irq is 0 in the clk cycle that a write of 0x001F to IRQ_ENABLE lands, expected 1``
+   * - the event never raised
+     - ``irq_record``
+     - ``IRQ_STATUS bit 5 reads 0 with the port held and 68 records waiting``
+   * - bit 5 not reset by ``rst_n``
+     - ``reset_chip``, ``irq_record``
+     - ``IRQ_STATUS reads 0x0020, expected 0x0000 (bits 0xffff compared)``, after ``rst_n``
+   * - bit 5 cleared by the detection reset
+     - ``irq_record``
+     - ``irq fell at a detection reset during the wait on the full queue``
+   * - bit 5 cleared by the engine reset
+     - ``irq_record``
+     - ``irq fell at an engine reset during the wait on the full queue``
+   * - any write to ``IRQ_STATUS`` clears bit 5
+     - ``irq_record``
+     - ``irq fell after a write of 0x001F to IRQ_STATUS during the detection reset, which leaves bit 5``
+   * - the engine reset leaves the reduction's record offered
+     - ``irq_record``
+     - ``irq is not 0 in every one of the 16 clk cycles after the one that a clear of bit 5 during the engine reset lands``
+   * - the event raised again once the detection reset has lasted 1250 cycles
+     - ``irq_record``
+     - ``irq rose while the detection reset was held, where no clk edge may set IRQ_STATUS bit 5``
+   * - the event blocked for good by the first detection reset
+     - ``irq_record``
+     - ``irq did not rise after the detection reset ended with records waiting and the port held``
+
+The count of outstanding records was seen to fail on a bench with 7 targets on line 0 and bit 5 of ``IRQ_ENABLE`` left at 0, run on the copy that raises the event without the full condition, with ``IRQ_STATUS reads 0x0020, expected 0x0000 (bits 0xffff compared)``. A run that enables bit 5 where the model cannot tell it stops with ``bench case: irq follows IRQ_STATUS bit 5, which the model cannot tell here``.
+
 Release 1.4
 ~~~~~~~~~~~
 
@@ -427,6 +521,8 @@ The sweep of the ``RECORDS`` clear finds the landing edge on the assumption that
 
 Which lines the host stall of ``overload`` drops depends on timing, so that part checks only what follows from the dropped scan. The held pass later in the run drops known lines. The content of scans that the bench cannot predict (around the ingest reset and the host stall) is kept free of targets. ``STATUS.slots_valid`` between line 255 and the next scan start is not driven. Test mode and the scan chains are checked elsewhere. The bench holds ``test_mode`` and ``scan_en`` at 0 and checks only that ``scan_out`` stays 0, and in RTL the chain ends are tied to 0 until the layout stitches the chains, so the ``scan_out`` monitor can only fail in the RTL on a fault of the gate or its wiring.
 
+The edge that sets ``IRQ_STATUS.queue_full`` is not compared with a cycle. The event is inside the chip and the model has no cycle timing, so the bench holds the bit to what the pins show: no set while fewer than 9 records can be in the chip, a set within 20 us once a held port leaves more than 10 waiting, and the bit kept by every write that lands during the wait. ``irq`` is checked one cycle after a write to ``IRQ_ENABLE`` or ``IRQ_STATUS`` lands, not one cycle after the event. The landing edge is the one that the ``RECORDS`` clears found, which holds where every register write lands at the same edge, as in the present RTL. Outside ``irq_record`` bit 5 of ``IRQ_STATUS`` is compared only in ``registers`` and after ``rst_n`` in ``reset_chip``, because in the other runs a line leaves 8 records outstanding before the first read. The interface does not say whether a record shown at the port still counts among the 8 in the queue, so a held port with 9 records, where that decides the outcome, is not sent.
+
 ``REVISION`` is read in the first frame after each reset, and the frame takes its value during the turnaround byte, 0.5 to 1 us after the reset ends. The first ``clk`` cycle after a reset, in which the interface also gives the value, cannot be reached at the pins.
 
 The interface leaves three outcomes open. Two of them are learned from the chip and then held to, as above: whether a scan with no window line clears the slot valid bits, and which settings a scan uses that starts while a settings write waits behind another. The learning covers one scan with no window line after whole scans, and the order ``WIN_AZ_START`` then ``WIN_RG_START`` alone. The bench does not hold the first write to the interface's bound of about 4 ``vid_clk`` and 4 ``clk`` cycles, which is given as approximate. The earlier case of ``short_lines``, with two scans with no window line and a threshold write, and the 40 cycles of ``settings`` are kept as they were.
diff --git a/tb/vfb_runs_pkg.sv b/tb/vfb_runs_pkg.sv
index 1a85b20..be28d95 100644
--- a/tb/vfb_runs_pkg.sv
+++ b/tb/vfb_runs_pkg.sv
@@ -234,6 +234,11 @@ package vfb_runs;
         bit irq_levels[$];
         string trial_context;
 
+        // queue full
+        realtime rise_delays[$];
+        realtime reset_cleared;
+        realtime reset_ended;
+
         // RECORDS clears and detection resets against a record
         int clear_counts[$];
         int clear_edges[$];
@@ -298,6 +303,7 @@ package vfb_runs;
         endfunction
 
         task write_reg(input bit [6:0] address, input logic [15:0] data);
+            if (address == REG_IRQ_STATUS) model.mark_backlog();
             spi.write(address, data);
             model.write_register(address, data);
         endtask
@@ -341,6 +347,7 @@ package vfb_runs;
 
         task check_irq_pin();
             #(4.0 * clk_period_ns);
+            if (!model.irq_known()) fail("bench case: irq follows IRQ_STATUS bit 5, which the model cannot tell here");
             if (irq_pin !== model.irq_level()) begin
                 fail($sformatf("irq is %b, expected %b (IRQ_STATUS 0x%h, IRQ_ENABLE 0x%h)", irq_pin, model.irq_level(),
                                model.irq_status, model.irq_enable));
@@ -2557,8 +2564,15 @@ package vfb_runs;
             note($sformatf("%0d records lost to the detection resets", sink.skipped));
             refill_records(content);
             wait_for_record();
+            #4000.0;
+            if (model.expected.size() <= QUEUE_RECORDS + 2) fail("bench case: too few records wait before rst_n");
+            read_reg(REG_IRQ_STATUS, got);
+            if (!got[IRQ_QUEUE_FULL]) begin
+                fail($sformatf("IRQ_STATUS bit 5 reads 0 with the port held and %0d records waiting",
+                               model.expected.size()));
+            end
 
-            // rst_n after a first beat
+            // rst_n after a first beat, while the engine waits on the full queue
             take_beats(1);
             record_watch = 0;
             pins.rst_n = 1'b0;
@@ -2570,8 +2584,8 @@ package vfb_runs;
             #180.0;
             pins.rst_n = 1'b1;
             #100.0;
-            spi.write(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD), 0);
-            model.write_register(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD));
+            spi.write(REG_IRQ_ENABLE, 16'((1 << IRQ_RECORD) | (1 << IRQ_QUEUE_FULL)), 0);
+            model.write_register(REG_IRQ_ENABLE, 16'((1 << IRQ_RECORD) | (1 << IRQ_QUEUE_FULL)));
             sink.relax = 0;
             sink.drop_partial = 1;
             check_reg(REG_IRQ_ENABLE);
@@ -2579,6 +2593,205 @@ package vfb_runs;
             check_irq_pin();
             drain();
             check_registers();
+            queue_full_cases();
+        endtask
+
+        // queue full (bit 5)
+        function void know_queue_full(bit value);
+            model.irq_status[IRQ_QUEUE_FULL] = value;
+            model.queue_full_known = 1;
+        endfunction
+
+        function int irq_sample(realtime clock_edge);
+            foreach (irq_edges[i]) begin
+                if (irq_edges[i] > clock_edge - 0.1 && irq_edges[i] < clock_edge + 0.1) return int'(irq_levels[i]);
+            end
+            return -1;
+        endfunction
+
+        // the last write lands at the clk edge learned from the RECORDS clears
+        function realtime write_landing();
+            return clock_edge_after(spi.last_rise) + real'(clear_landing_edge) * clk_period_ns;
+        endfunction
+
+        // irq follows the write one cycle after it lands and holds for 16 cycles
+        task check_irq_turn(input string write_name, input bit old_level, input bit new_level);
+            realtime landing_edge;
+            landing_edge = write_landing();
+            while (irq_edges[irq_edges.size() - 1] < landing_edge + 17.0 * clk_period_ns) @(posedge pins.clk);
+            if (irq_sample(landing_edge) != int'(old_level)) begin
+                fail($sformatf("irq is %0d in the clk cycle that %s lands, expected %0d", irq_sample(landing_edge),
+                               write_name, old_level));
+            end
+            if (irq_seen(landing_edge + clk_period_ns - 0.1, landing_edge + 17.0 * clk_period_ns, !new_level)) begin
+                fail($sformatf("irq is not %0d in every one of the 16 clk cycles after the one that %s lands",
+                               new_level, write_name));
+            end
+        endtask
+
+        task wait_irq_rise(input string situation, input realtime start);
+            while (irq_pin !== 1'b1) begin
+                if ($realtime > start + 20000.0) fail($sformatf("irq did not rise %s", situation));
+                @(posedge pins.clk);
+            end
+            #(clk_period_ns);
+            know_queue_full(1);
+            foreach (irq_edges[i]) begin
+                if (irq_edges[i] > start && irq_levels[i]) begin
+                    rise_delays.push_back(irq_edges[i] - start);
+                    break;
+                end
+            end
+        endtask
+
+        // A write of 1 to bit 5 that lands while the reduction offers a record to the full queue leaves it set.
+        task clear_during_wait();
+            realtime start;
+            start = $realtime;
+            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
+            know_queue_full(1);
+            repeat (8) @(posedge pins.clk);
+            if (irq_seen(start, $realtime, 0)) begin
+                fail($sformatf("irq fell after a write of 1 to IRQ_STATUS bit 5 that landed while the engine %s",
+                               "waited on the full queue"));
+            end
+            check_reg(REG_IRQ_STATUS);
+        endtask
+
+        // A reset of CTRL leaves bit 5 as it is, and once the reset has landed no edge sets it. Software of
+        // release 1.4 clears its own bits first, which must leave bit 5 set.
+        task clear_during_reset(input string reset_name);
+            realtime start;
+            start = $realtime;
+            write_reg(REG_IRQ_STATUS, 16'h001F);
+            repeat (8) @(posedge pins.clk);
+            if (irq_seen(start, $realtime, 0)) begin
+                fail($sformatf("irq fell after a write of 0x001F to IRQ_STATUS during the %s, which leaves bit 5",
+                               reset_name));
+            end
+            check_reg(REG_IRQ_STATUS);
+            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
+            know_queue_full(0);
+            check_irq_turn($sformatf("a clear of bit 5 during the %s", reset_name), 1, 0);
+            reset_cleared = $realtime;
+            #3000.0;
+            check_reg(REG_IRQ_STATUS);
+        endtask
+
+        // irq stays 0 until the write that ends the reset has landed
+        task end_reset(input string reset_name);
+            write_reg(REG_CTRL, 16'h0001);
+            reset_ended = write_landing();
+            if (irq_seen(reset_cleared, reset_ended + clk_period_ns + 0.1, 1)) begin
+                fail($sformatf("irq rose while the %s was held, where no clk edge may set IRQ_STATUS bit 5",
+                               reset_name));
+            end
+            check_revision_after($sformatf("the %s", reset_name));
+        endtask
+
+        task queue_full_cases();
+            scene content;
+            realtime start;
+            content = new(0);
+            still_targets(content, workload_entries, 0, 4, QUEUE_RECORDS, 15);
+            write_reg(REG_DET_THRESH, 16'(MAX_SCORE));
+            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_QUEUE_FULL));
+            set_run(1);
+            sink.ready_mode = READY_ALWAYS;
+            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, 3);
+            video.idle(8);
+            drain();
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+
+            // eight records with the port held fill the queue, and no record meets it
+            sink.ready_mode = READY_COUNT;
+            sink.beat_allowance = 0;
+            start_scan_lines();
+            send_window_line(content, 5, 0);
+            if (model.expected.size() != QUEUE_RECORDS) fail("bench case: the line of targets gives no eight records");
+
+            // the host has taken no beat, so the chip holds these eight records and no more
+            know_queue_full(0);
+            start = $realtime;
+            wait_for_record();
+            #3000.0;
+            if (irq_seen(start, $realtime, 1)) begin
+                fail("irq rose with eight records in the chip and the port held, where none can meet a full queue");
+            end
+            write_reg(REG_IRQ_STATUS, 16'h001F);
+            check_reg(REG_IRQ_STATUS);
+
+            // every cell crosses, so the reduction meets the full queue and the engine waits
+            write_reg(REG_DET_THRESH, 16'd0);
+            send_window_line(content, 5, 1);
+            wait_irq_rise("after a line of 128 records with eight queued and the port held", $realtime);
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_IRQ_ENABLE);
+            for (int i = 0; i < 3; i++) begin
+                clear_during_wait();
+                #(real'(rng.range(100, 900)));
+            end
+
+            // software of release 1.4 enables bits 0 to 4 alone
+            write_reg(REG_IRQ_ENABLE, 16'h001F);
+            check_irq_turn("a write of 0x001F to IRQ_ENABLE", 1, 0);
+            check_reg(REG_IRQ_ENABLE);
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_QUEUE_FULL));
+            check_irq_turn("a write of bit 5 to IRQ_ENABLE", 0, 1);
+
+            // detection reset during the wait
+            start = $realtime;
+            sink.relax = 1;
+            write_reg(REG_CTRL, 16'h0009);
+            sink.drop_partial = 1;
+            model.mark_outstanding_optional();
+            sink.skip_budget = 9;
+            sink.harden_on_match = 1;
+            repeat (2) @(posedge det_clk_pin);
+            sink.expect_idle = 1;
+            if (irq_seen(start, $realtime, 0)) fail("irq fell at a detection reset during the wait on the full queue");
+            check_reg(REG_IRQ_STATUS);
+            clear_during_reset("detection reset");
+            sink.expect_idle = 0;
+            end_reset("detection reset");
+            repeat (4) @(posedge det_clk_pin);
+            sink.relax = 0;
+            wait_irq_rise("after the detection reset ended with records waiting and the port held", reset_ended);
+
+            // the host takes beats until the engine has run again, and the clear then takes
+            sink.ready_mode = READY_ALWAYS;
+            while (model.expected.size() >= QUEUE_RECORDS) #100.0;
+            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
+            check_irq_turn("a clear of bit 5 after the wait", 1, 0);
+            drain();
+            sink.skip_budget = 0;
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+
+            // engine reset during the wait
+            sink.ready_mode = READY_COUNT;
+            sink.beat_allowance = 0;
+            send_window_line(content, 5, 2);
+            wait_irq_rise("after a second line of 128 records with the port held", $realtime);
+            start = $realtime;
+            write_reg(REG_CTRL, 16'h0003);
+            model.busy_known = 0;
+            repeat (8) @(posedge pins.clk);
+            if (irq_seen(start, $realtime, 0)) fail("irq fell at an engine reset during the wait on the full queue");
+            clear_during_reset("engine reset");
+
+            // the queued records still leave in order
+            sink.ready_mode = READY_ALWAYS;
+            #2000.0;
+            end_reset("engine reset");
+            drain();
+            model.busy_known = 1;
+            check_registers();
+            note($sformatf("queue full: irq rose %0.1f, %0.1f and %0.1f ns %s", rise_delays[0], rise_delays[1],
+                           rise_delays[2], "after the first line, the detection reset's end and the second line"));
         endtask
     endclass
 
