diff --git a/design.json b/design.json
index ef8f258..7ba573b 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=reset_engine",
       "+test=reset_ingest",
       "+test=reset_detect",
-      "+test=reset_chip"
+      "+test=reset_chip",
+      "+test=irq_record"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/README.rst b/tb/README.rst
index 63cef2a..338701a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,7 @@ Structure
    * - ``tb/vfb_runs_pkg.sv``
      - SPI host, video source and the runs
    * - ``tb/vfb_det_sink.sv``
-     - host side of the detection port, with its timing monitor
+     - host side of the detection port, with its timing monitor and a mode that takes a given number of beats
    * - ``tb/vfb_pin_probe.sv``
      - copies the pad outputs for the runs
    * - ``tb/neath_vfb_tb.sv``
@@ -45,10 +45,21 @@ The top checks that ``spi_miso`` is 0 at every moment while ``spi_cs_n`` is high
 
 Registers are read at quiet points and compared with the model under a mask of the bits it can predict. The grid entries are not reset, so a ``GRID_DATA`` read of an entry that the run has not written since power-up is not compared. ``STATUS.busy`` is compared only where the run knows whether a pass is held up, and ``LINES_DROPPED`` only where no line can have been dropped. ``PASS_CYCLES`` must be 0 before the first pass, at least 4·ceil(H/4) for the largest count H used since it was cleared, and exactly 128 when only 128-hypothesis passes that the port did not hold up have run. While no interrupt is enabled, ``irq`` must stay 0 in every cycle.
 
+The model sets ``IRQ_STATUS.record`` (bit 4) at every second beat that the host takes, and keeps bit 4 of ``IRQ_ENABLE``. Every read of ``IRQ_STATUS`` and ``IRQ_ENABLE`` in every run therefore compares bit 4 as well. A run that takes records finds the bit set at its end, a run with no interrupt enabled keeps ``irq`` at 0 although the bit is set, ``registers`` reads bit 4 of ``IRQ_ENABLE`` back, and ``reset_chip`` reads the bit as 0 after ``rst_n`` has cut off records in flight.
+
 In ``stalls``, ``PASS_CYCLES`` must also cover the time for which the host held up a pass. Segment 3 of a pass starts only once the records of segments 0 and 1 are in the detection queue, and the chip holds at most 10 records (the queue of 8, a record at the port and one more as margin). All but the last 10 records of segments 0 and 1 have therefore been taken before the last group is issued, and the first group is issued before the first record of the line is shown. The least length of the pass is the time from the first beat of the line's first record to the take of the eleventh-last record of segments 0 and 1, in ``clk`` periods less 2.
 
 The quantizer sweep of ``stalls`` places, for each threshold and each data bit, the nearest sample below the threshold with the bit at 0 and the nearest at or above it with the bit at 1. With odd thresholds such samples exist for every bit, so any ``vid_data`` bit stuck at either value, or inverted, moves one of them across a threshold. With ``DET_THRESH`` at 0 every cell sends a record, and its best score moves with the newest cell, so the fault changes a record. The bench fails at the start if the thresholds leave a bit without such a sample.
 
+Record interrupt
+----------------
+
+In ``irq_record`` only bit 4 is enabled while ``irq`` is judged, so ``irq`` shows bit 4 one ``clk`` cycle late. ``irq`` is sampled in the middle of every ``clk`` cycle and judged at the ``clk`` edge before the sample. In simulation ``det_clk`` rises in the time step of a ``clk`` edge, so bit 4 is set one ``clk`` period after the rising edge of ``det_clk`` that takes a second beat, and ``irq`` must be 1 at the edge two periods after it (within 0.1 ns) for every second beat. ``irq`` may rise only at such an edge, and it may fall only within 6 ``clk`` cycles of the last data bit of a write that clears bit 4. The 6 cycles are the 4 in which a write lands, the one by which ``irq`` follows, and one of margin. A clearing write with no record set in that window must bring ``irq`` to 0. Each read of bit 4 must give a value that ``irq`` showed one cycle later, during the turnaround byte.
+
+The same-cycle rule is tested with the detection port held and every cell crossing. The host takes a record's first beat, writes 1 to bit 4, and takes the second beat at a time aimed at the write's landing, as last seen from the fall of ``irq``, plus an offset of -3 to +3 cycles. A second beat set in the landing cycle leaves ``irq`` at 1 throughout, one set before it leaves bit 4 clear, and one set after it gives a short low pulse on ``irq``. Bit 4 read after each trial must agree.
+
+Each trial is also held to the interface's bounds at the pins. A second beat taken no later than one ``clk`` cycle after the rising edge of ``spi_sck`` of the write's last data bit must leave bit 4 clear, and one taken more than 3 cycles after that edge must leave it set. In the present RTL the write lands at the third ``clk`` edge after that bit, so the first bound covers the record set one cycle before the landing. A write lost to that record therefore fails instead of passing as the same-cycle outcome. The trials go on until each outcome has been seen, the same-cycle one twice, and until one second beat has been taken within a cycle of the last data bit. The run fails if 40 trials do not get there.
+
 Runs
 ----
 
@@ -103,11 +114,15 @@ Runs
      - ``rst_n`` while records leave and a line arrives, a write 100 ns after it rises, then a new configuration
      - ``det_valid`` and ``irq`` low in reset, reset values, grid entries kept, the line in progress ignored, records return
      - R3, resets
+   * - ``irq_record``
+     - the workload's grid and video over 9 scans with targets in scans 5 to 8, bit 4 enabled from scan 6 and a host that clears bit 4 and reads it and ``RECORDS`` at random phase while records leave; then every cell crossing with the port held and beats let through one at a time: a first beat alone, second beats aimed around the landing of a write that clears bit 4, the detection reset after a first beat with bit 4 set and with it clear, and ``rst_n`` after a first beat
+     - bit 4 set with ``irq`` at 0 while not enabled, kept by a write of 1 to bits 0 to 3, ``irq`` with bits 0 to 3 enabled and with bit 4; every second beat on ``irq`` two cycles after its take, no rise without one, no fall without a clearing write, each read of bit 4 against ``irq``, ``RECORDS`` equal to the sets seen; no set from a first beat, the same-cycle rule and its bounds at the pins, bit 4 kept by the detection reset and not set by a half record, cleared by ``rst_n``
+     - ``IRQ_STATUS.record`` (release 1.2)
 
 Results
 -------
 
-All runs pass against the present RTL, also with seeds 2 to 9 and with a ``clk`` period of 10 ns, so no miss is listed. Together they simulate 5.8 ms and take 32 seconds in Verilator in the sign-off bench check on a shared machine (each run 1.3 to 6.1 seconds). The project simulator was not rerun after the idle-lane, sweep, ``spi_miso`` and ingest cases were added.
+All twelve runs pass against the release 1.2 RTL with seed 1 in the sign-off bench check, which took 40.6 seconds on a shared machine, 29.0 of them in the runs. ``irq_record`` also passes with seeds 2 to 9 and with a ``clk`` period of 10 ns in the project simulator, four-state from power-up. There ``registers``, ``reset_engine`` and ``reset_ingest`` stop at a ``GRID_DATA`` read of an entry never written, whose unknown value reaches ``spi_miso``, as they do with the release 1.1 bench and RTL. With every register starting at 0 the project simulator passes all twelve runs with seed 1. The other eleven runs were not repeated with other seeds or periods on release 1.2. Their stimulus is that of release 1.1, so they simulate the same times as before. The seconds below are each run's own time in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -118,48 +133,99 @@ All runs pass against the present RTL, also with seeds 2 to 9 and with a ``clk``
      - notes
    * - ``workload``
      - 539 us
-     - 3.2
+     - 2.7
      - longest pass 128 cycles, 31 segment pairs timed
    * - ``registers``
      - 477 us
-     - 3.2
+     - 2.1
      -
    * - ``edges``
      - 871 us
-     - 6.1
+     - 3.9
      - 43 of 51 edge targets kept by the dry run
    * - ``short_lines``
      - 780 us
-     - 5.1
+     - 3.3
      -
    * - ``stalls``
      - 529 us
-     - 3.7
-     - 155 reads of a changing ``RECORDS``, held pass at least 2887 cycles, longest pass 4248
+     - 2.3
+     - 157 reads of a changing ``RECORDS``, held pass at least 3138 cycles, longest pass 3229
    * - ``settings``
      - 639 us
-     - 4.7
+     - 2.6
      -
    * - ``overload``
      - 579 us
-     - 3.7
+     - 1.7
      - 14 lines dropped by the host stall, 4 by the held pass
    * - ``reset_engine``
      - 403 us
-     - 2.6
+     - 1.2
      -
    * - ``reset_ingest``
      - 464 us
-     - 2.9
-     - 3 scan starts taken after the release
+     - 2.1
+     - 3 scan starts taken after the ingest reset ended
    * - ``reset_detect``
      - 212 us
-     - 1.3
+     - 0.7
      - 8 records lost
    * - ``reset_chip``
      - 347 us
-     - 1.8
+     - 1.0
      -
+   * - ``irq_record``
+     - 743 us
+     - 3.1
+     - 84 records and 84 sets seen during the workload with 31 clears judged, 8 trials (2 set before the landing, 3 in its cycle, 3 after it, 1 taken within a cycle of the write's last data bit), 16 records lost to the detection resets
+
+Bit 4 was seen to fail on copies of the release 1.2 RTL with one change each. The copies are not kept. Each was run through all twelve runs, and the table gives the runs that fail and the first failure of ``irq_record``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - failing runs
+     - first failure of ``irq_record``
+   * - the release 1.1 RTL, with no bit 4
+     - all twelve
+     - ``IRQ_STATUS reads 0x0008, expected 0x0018``, after the records with no enable
+   * - bit 4 set by the first beat
+     - ``irq_record``
+     - ``irq rose with no second beat taken two clk cycles before it``
+   * - bit 4 cleared by the detection reset
+     - ``irq_record``
+     - ``irq fell with no write clearing bit 4``
+   * - bit 4 set by a write of the detection reset bit
+     - ``registers``, ``irq_record``
+     - ``irq rose with no second beat taken two clk cycles before it``
+   * - a write of 1 to bit 4 wins over a record in the same cycle
+     - ``irq_record``
+     - ``irq is 0 two clk cycles after the second beat of record 120, where bit 4 is set``
+   * - bit 4 left out of ``irq``
+     - ``irq_record``
+     - ``irq is 0, expected 1 (IRQ_STATUS 0x10, IRQ_ENABLE 0x10)``
+   * - bit 4 of ``IRQ_ENABLE`` not stored
+     - ``registers``, ``irq_record``
+     - the same as above
+   * - a write of 1 to bit 4 lost when a record sets the bit in the cycle before the write lands
+     - ``irq_record``
+     - ``IRQ_STATUS bit 4 reads 1 after a second beat taken 0.8 clk cycles after a clear``
+   * - a write of 1 to bit 4 does not clear it
+     - ``irq_record``
+     - ``IRQ_STATUS reads 0x0010, expected 0x0000``
+   * - any write to ``IRQ_STATUS`` clears bit 4
+     - ``irq_record``
+     - ``IRQ_STATUS reads 0x0000, expected 0x0010``, after the write of 1 to bits 0 to 3
+   * - bit 4 not reset by ``rst_n``
+     - ``reset_chip``, ``irq_record``
+     - ``IRQ_STATUS reads 0x0010, expected 0x0000``, after ``rst_n``
+   * - bit 4 set one ``clk`` cycle after ``RECORDS`` counts
+     - ``irq_record``
+     - ``irq is 0 two clk cycles after the second beat of record 30, where bit 4 is set``
+
+The figures that follow are those of release 1.1 and were not repeated with the release 1.2 bench. On release 1.1 the eleven runs also passed with seeds 2 to 9 and with a ``clk`` period of 10 ns.
 
 The record, register, ``irq``, ``spi_miso``, beat and hold checks were each seen to fail on a faulty copy of the RTL. Of 58 copies of the RTL with one condition, operator or constant changed, the runs caught 46. Each of the 12 others changes only the reset value of one flop (pipeline valid flags, a write toggle, the ``det_clk`` divider) and showed no effect at the pins.
 
@@ -207,6 +273,8 @@ Each ``vid_data`` bit forced to 0 and to 1 at the design's input fails ``stalls`
 Not checked
 -----------
 
+The cycle in which bit 4 is set is not compared with the cycle in which ``RECORDS`` counts, because ``RECORDS`` is read at a free cycle of the turnaround byte. Both are tied to the take instead, bit 4 through ``irq`` at the delay that the interface gives. A clearing write lost to a record set one cycle before the write lands is caught only where that record's second beat is taken within one cycle of the write's last data bit, where the interface requires the clear. This holds for the present RTL, but a design that lands writes a cycle later, as the interface allows, could lose such a write unseen. ``irq`` may fall up to 6 cycles after the last data bit of a clearing write, one cycle more than the interface's 4 cycles and the cycle by which ``irq`` follows.
+
 Which lines the host stall of ``overload`` drops depends on timing, so that part checks only what follows from the dropped scan. The held pass later in the run drops known lines. The content of scans that the bench cannot predict (around the ingest reset and the host stall) is kept free of targets. ``STATUS.slots_valid`` between line 255 and the next scan start is not driven. Test mode and the scan chains are checked elsewhere.
 
 The interface leaves three outcomes open, and the runs are arranged so that none of them decides a check:
diff --git a/tb/vfb_bench_pkg.sv b/tb/vfb_bench_pkg.sv
index 868e66b..6778aff 100644
--- a/tb/vfb_bench_pkg.sv
+++ b/tb/vfb_bench_pkg.sv
@@ -142,6 +142,7 @@ package vfb_bench_pkg;
         int skip_budget = 0;
         bit harden_on_match = 0;
         bit drop_partial = 0;
+        int beat_allowance = 0;
         int records = 0;
         int skipped = 0;
         realtime record_times[$];
@@ -154,7 +155,7 @@ package vfb_bench_pkg;
         function void take_record(logic [31:0] word, realtime shown, realtime now);
             expected_record_t head;
             records++;
-            model.records_taken++;
+            model.record_taken();
             if (verbose) note($sformatf("record %0d: %s", records, record_text(word)));
             record_times.push_back(now);
             last_record_time = now;
diff --git a/tb/vfb_det_sink.sv b/tb/vfb_det_sink.sv
index d399ac7..af68c37 100644
--- a/tb/vfb_det_sink.sv
+++ b/tb/vfb_det_sink.sv
@@ -12,6 +12,7 @@ module vfb_det_sink (
     localparam int READY_ALWAYS = 0;
     localparam int READY_RANDOM = 1;
     localparam int READY_LOW = 2;
+    localparam int READY_COUNT = 3;
 
     int remaining = 0;
     realtime last_rise = -1000.0;
@@ -35,6 +36,7 @@ module vfb_det_sink (
             case (sink.ready_mode)
                 READY_ALWAYS: det_ready = 1'b1;
                 READY_LOW: det_ready = 1'b0;
+                READY_COUNT: det_ready = sink.beat_allowance > 0;
                 default: begin
                     if (remaining <= 0) begin
                         det_ready = !det_ready;
@@ -91,6 +93,7 @@ module vfb_det_sink (
     end
 
     function automatic void take_beat(logic [15:0] data, logic last, realtime now);
+        if (sink.beat_allowance > 0) sink.beat_allowance--;
         if (!last) begin
             if (have_first && !sink.relax) fail("two first beats without a second beat between them");
             first_half = data;
diff --git a/tb/vfb_runs_pkg.sv b/tb/vfb_runs_pkg.sv
index 65d2d45..10fb4f0 100644
--- a/tb/vfb_runs_pkg.sv
+++ b/tb/vfb_runs_pkg.sv
@@ -6,6 +6,7 @@ package vfb_runs;
     localparam int READY_ALWAYS = 0;
     localparam int READY_RANDOM = 1;
     localparam int READY_LOW = 2;
+    localparam int READY_COUNT = 3;
 
     // mode-0 host at 20 MHz
     class spi_host;
@@ -14,6 +15,8 @@ package vfb_runs;
         bit relax_miso = 0;
         int frames = 0;
         int current_bit = -1;
+        int last_rise_bit = -1;
+        realtime last_rise;
         int pause_count = 0;
         realtime turnaround_start;
         realtime turnaround_end;
@@ -74,6 +77,8 @@ package vfb_runs;
                 miso.push_back(value === 1'b1);
                 pins.spi_sck = 1'b1;
                 current_bit = i;
+                last_rise_bit = i;
+                last_rise = $realtime;
                 if (i == data_first - 9) turnaround_start = $realtime;
                 if (i == data_first) turnaround_end = $realtime;
                 #(HALF_PERIOD);
@@ -210,6 +215,23 @@ package vfb_runs;
         int counter_reads;
         int held_tag;
 
+        // record bit on irq
+        bit record_watch;
+        int next_take;
+        int record_sets;
+        int clears_checked;
+        bit clearing;
+        bit service_done;
+        int service_rounds;
+        int record_base;
+        realtime landing;
+        int set_before;
+        int same_cycle;
+        int set_after;
+        int latest_clears;
+        realtime irq_edges[$];
+        bit irq_levels[$];
+
         // settings of the scan being sent
         int scan_az;
         int scan_rg;
@@ -236,6 +258,7 @@ package vfb_runs;
                 "reset_ingest": test_reset_ingest();
                 "reset_detect": test_reset_detect();
                 "reset_chip": test_reset_chip();
+                "irq_record": test_irq_record();
                 default: fail($sformatf("no test named %s", name));
             endcase
         endtask
@@ -1668,6 +1691,371 @@ package vfb_runs;
             check_counters();
             check_pass_cycles(0, cycles);
         endtask
+
+        // irq against the record bit, sampled mid-cycle so that a change at a clk edge has settled
+        task watch_irq();
+            bit previous;
+            previous = 0;
+            forever begin
+                realtime clock_edge;
+                bit level;
+                @(posedge pins.clk);
+                clock_edge = $realtime;
+                #(clk_period_ns / 2.0);
+                level = irq_pin === 1'b1;
+                irq_edges.push_back(clock_edge);
+                irq_levels.push_back(level);
+                if (irq_edges.size() > 4096) begin
+                    void'(irq_edges.pop_front());
+                    void'(irq_levels.pop_front());
+                end
+                if (record_watch) judge_irq(clock_edge, level, previous);
+                previous = level;
+            end
+        endtask
+
+        function void arm_record_watch();
+            record_watch = 1;
+            next_take = sink.record_times.size();
+        endfunction
+
+        // det_clk rises in the time step of a clk edge, so the first clk edge after a take is one period later
+        function realtime record_set_edge(realtime take);
+            return take + clk_period_ns;
+        endfunction
+
+        // Every second beat must show on irq two clk cycles after the det_clk edge that took it, irq may rise
+        // only then, and it may fall only after a write that clears bit 4.
+        function void judge_irq(realtime clock_edge, bit level, bit previous);
+            bit matched;
+            real tolerance;
+            realtime due;
+            tolerance = 0.1;
+            matched = 0;
+            while (next_take < sink.record_times.size()) begin
+                due = record_set_edge(sink.record_times[next_take]) + clk_period_ns;
+                if (due > clock_edge + tolerance) break;
+                if (due < clock_edge - tolerance) fail("bench case: a record was not judged on irq");
+                if (!level) begin
+                    fail($sformatf("irq is 0 two clk cycles after the second beat of record %0d, where bit 4 is set",
+                                   next_take + 1));
+                end
+                matched = 1;
+                record_sets++;
+                next_take++;
+            end
+            if (level && !previous && !matched) fail("irq rose with no second beat taken two clk cycles before it");
+            if (!level && previous) begin
+                if (!clearing || spi.last_rise_bit != 23
+                    || clock_edge - spi.last_rise > 6.0 * clk_period_ns + tolerance) begin
+                    fail("irq fell with no write clearing bit 4");
+                end
+            end
+        endfunction
+
+        function bit irq_seen(realtime from, realtime to, bit level);
+            foreach (irq_edges[i]) begin
+                if (irq_edges[i] >= from && irq_edges[i] <= to && irq_levels[i] == level) return 1;
+            end
+            return 0;
+        endfunction
+
+        // sets of bit 4, as clk edges, that fall between two times
+        function bit set_between(realtime from, realtime to);
+            foreach (sink.record_times[i]) begin
+                realtime set_edge;
+                set_edge = record_set_edge(sink.record_times[i]);
+                if (set_edge > from - 0.1 && set_edge < to + 0.1) return 1;
+            end
+            return 0;
+        endfunction
+
+        // A write reaches the register within 4 clk cycles of its last data bit and irq follows a cycle
+        // later; one more cycle is allowed. With no record set in that window irq must then read 0.
+        task clear_record_bit();
+            realtime last_bit;
+            clearing = 1;
+            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_RECORD));
+            clearing = 0;
+            last_bit = spi.last_rise;
+            if (!record_watch) return;
+            if (set_between(last_bit, last_bit + 5.0 * clk_period_ns)) return;
+            clears_checked++;
+            if (!irq_seen(last_bit + 0.1, last_bit + 6.0 * clk_period_ns + 0.1, 0)) begin
+                fail("irq stayed 1 after a write that cleared bit 4 with no record near it");
+            end
+        endtask
+
+        // bit 4 read at one clk cycle of the turnaround byte, and irq a cycle after
+        task read_record_bit(output bit value);
+            logic [15:0] got;
+            read_reg(REG_IRQ_STATUS, got);
+            value = got[IRQ_RECORD];
+            if (!irq_seen(spi.turnaround_start, spi.turnaround_end + 2.0 * clk_period_ns, value)) begin
+                fail($sformatf("IRQ_STATUS bit 4 reads %0d, which irq never showed in the turnaround byte", value));
+            end
+        endtask
+
+        task learn_record_bit();
+            bit value;
+            read_record_bit(value);
+            model.irq_status[IRQ_RECORD] = value;
+            model.record_known = 1;
+        endtask
+
+        // a host that clears bit 4 and reads it and RECORDS while records leave
+        task service_records();
+            while (!service_done) begin
+                bit value;
+                logic [15:0] got;
+                int low;
+                int high;
+                clear_record_bit();
+                read_record_bit(value);
+                read_reg(REG_RECORDS, got);
+                low = sink.records_at(spi.turnaround_start - 4.0 * clk_period_ns) - record_base;
+                high = sink.records_at(spi.turnaround_end) - record_base;
+                if (int'(got) < low % 65536 || int'(got) > high % 65536) begin
+                    fail($sformatf("RECORDS read 0x%04h while it went from %0d to %0d in the turnaround byte", got, low,
+                                   high));
+                end
+                service_rounds++;
+                #(real'(rng.range(100, 400)));
+            end
+        endtask
+
+        // beats let through by the host, the first beat alone or whole records
+        task take_beats(input int beats);
+            sink.beat_allowance = beats;
+            while (sink.beat_allowance > 0) @(posedge det_clk_pin);
+            repeat (16) @(posedge pins.clk);
+        endtask
+
+        // The second beat of a waiting record is taken near the clearing write's landing, aimed by the landing
+        // last seen plus an offset in clk cycles. A record set in the landing cycle shows as irq that never
+        // falls.
+        task same_cycle_trial(input int offset);
+            realtime write_edge;
+            realtime aim;
+            realtime take;
+            realtime fall;
+            realtime set_edge;
+            bit value;
+            int taken;
+            take_beats(2);
+            take_beats(1);
+            taken = sink.record_times.size();
+            fork
+                clear_record_bit();
+                begin
+                    while (spi.current_bit < 21) @(posedge det_clk_pin);
+                    write_edge = spi.last_rise + real'(23 - spi.last_rise_bit) * 2.0 * spi_host::HALF_PERIOD;
+                    aim = write_edge + landing + real'(offset) * clk_period_ns - clk_period_ns;
+                    while ($realtime + 3.0 * clk_period_ns < aim) @(posedge det_clk_pin);
+                    sink.beat_allowance = 1;
+                    while (sink.beat_allowance > 0) @(posedge det_clk_pin);
+                end
+            join
+            repeat (16) @(posedge pins.clk);
+            if (sink.record_times.size() != taken + 1) fail("bench case: the trial's second beat was not taken");
+            take = sink.record_times[taken];
+            set_edge = record_set_edge(take);
+            fall = -1.0;
+            foreach (irq_edges[i]) begin
+                if (irq_edges[i] > write_edge && irq_edges[i] <= write_edge + 6.0 * clk_period_ns + 0.1
+                    && !irq_levels[i]) begin
+                    fall = irq_edges[i];
+                    break;
+                end
+            end
+            if (fall < 0.0) begin
+                same_cycle++;
+            end else begin
+                landing = fall - clk_period_ns - write_edge;
+                if (set_edge < fall - clk_period_ns - 0.1) set_before++;
+                else set_after++;
+            end
+            read_record_bit(value);
+            if (value !== irq_pin) fail($sformatf("IRQ_STATUS bit 4 reads %0d while irq is %b", value, irq_pin));
+            if (value != (fall < 0.0 || set_edge > fall - clk_period_ns)) begin
+                fail($sformatf("IRQ_STATUS bit 4 reads %0d after a record set %0.1f clk cycles from the clear", value,
+                               (set_edge - (fall - clk_period_ns)) / clk_period_ns));
+            end
+
+            // A take no later than one cycle after the last data bit must be cleared. In the present RTL that
+            // take sets the bit one cycle before the write lands, where a lost write would pass as the same cycle.
+            if (take <= write_edge + clk_period_ns && value) begin
+                fail($sformatf("IRQ_STATUS bit 4 reads 1 after a second beat taken %0.1f clk cycles after a clear",
+                               (take - write_edge) / clk_period_ns));
+            end
+            if (take > write_edge + 3.0 * clk_period_ns && !value) begin
+                fail($sformatf("IRQ_STATUS bit 4 reads 0 after a second beat taken %0.1f clk cycles after a clear",
+                               (take - write_edge) / clk_period_ns));
+            end
+            if (take > write_edge && take <= write_edge + clk_period_ns) latest_clears++;
+            model.irq_status[IRQ_RECORD] = value;
+        endtask
+
+        task detection_reset_mid_record();
+            sink.relax = 1;
+            write_reg(REG_CTRL, 16'h0009);
+            sink.drop_partial = 1;
+            model.mark_outstanding_optional();
+            sink.skip_budget = 9;
+            sink.harden_on_match = 1;
+            repeat (2) @(posedge det_clk_pin);
+            sink.expect_idle = 1;
+            #2000.0;
+            sink.expect_idle = 0;
+            write_reg(REG_CTRL, 16'h0001);
+            repeat (4) @(posedge det_clk_pin);
+            sink.relax = 0;
+        endtask
+
+        task test_irq_record();
+            scene content;
+            int lines;
+            int cycles;
+            int offsets [8];
+            int trials;
+            logic [15:0] got;
+            lines = 16;
+            time_limit = 3.0e6;
+            base_setup(12, 32);
+            content = new(3);
+            random_targets(content, workload_entries, 30, 5, 8, lines);
+            sink.ready_mode = READY_ALWAYS;
+            fork
+                watch_irq();
+            join_none
+
+            // records with no enable, irq stays 0
+            for (int scan = 0; scan < 6; scan++) send_scan(content, scan, lines);
+            video.idle(8);
+            drain();
+            if (sink.records == 0) fail("bench case: no record before the enable");
+            check_counters();
+
+            // other bits cleared and enabled alone
+            write_reg(REG_IRQ_STATUS, 16'h000F);
+            check_reg(REG_IRQ_STATUS);
+            irq_must_be_low = 0;
+            write_reg(REG_IRQ_ENABLE, 16'h000F);
+            check_irq_pin();
+            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD));
+            check_irq_pin();
+            clear_record_bit();
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+            write_reg(REG_RECORDS, 16'h0000);
+            record_base = sink.records;
+
+            // workload with a host clearing bit 4 at random phase
+            arm_record_watch();
+            model.record_known = 0;
+            service_done = 0;
+            fork
+                service_records();
+                begin
+                    for (int scan = 6; scan < 9; scan++) send_scan(content, scan, lines);
+                    video.idle(8);
+                    service_done = 1;
+                end
+            join
+            drain();
+            learn_record_bit();
+            check_counters();
+            check_pass_cycles(1, cycles);
+            read_reg(REG_RECORDS, got);
+            note($sformatf("%0d records, %0d sets seen on irq, RECORDS %0d, %0d service rounds, %0d clears judged",
+                           model.records_taken, record_sets, got, service_rounds, clears_checked));
+            if (record_sets != model.records_taken || int'(got) != record_sets) begin
+                fail($sformatf("RECORDS reads %0d after %0d sets of bit 4 were seen on irq", got, record_sets));
+            end
+            if (record_sets == 0 || clears_checked == 0) fail("bench case: the workload judged no set or no clear");
+
+            // the port held, with every cell sending a record
+            write_reg(REG_DET_THRESH, 16'd0);
+            sink.ready_mode = READY_COUNT;
+            sink.beat_allowance = 0;
+            send_scan(content, 9, 2);
+
+            // first beat alone, then the second
+            clear_record_bit();
+            check_reg(REG_IRQ_STATUS);
+            take_beats(1);
+            repeat (40) @(posedge pins.clk);
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_RECORDS);
+            take_beats(1);
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_RECORDS);
+            check_irq_pin();
+
+            // clear alone
+            clear_record_bit();
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+
+            // second beats around the clearing write's landing
+            landing = 3.0 * clk_period_ns;
+            offsets = '{0, -3, 0, 3, 0, -1, 0, 1};
+            trials = 0;
+            while (trials < 40
+                   && (trials < 8 || set_before == 0 || same_cycle < 2 || set_after == 0 || latest_clears == 0)) begin
+                same_cycle_trial(offsets[trials % 8]);
+                trials++;
+            end
+            note($sformatf("%0d trials: %0d set before the landing, %0d in its cycle, %0d after it, %0d %s", trials,
+                           set_before, same_cycle, set_after, latest_clears,
+                           "taken within a cycle of the last data bit"));
+            if (same_cycle == 0) fail("bench case: no second beat met a clearing write in its cycle");
+            if (set_before == 0 || set_after == 0) fail("bench case: the trials missed one side of the landing");
+            if (latest_clears == 0) fail("bench case: no second beat was taken in the cycle after the last data bit");
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_RECORDS);
+
+            // detection reset after a first beat, with bit 4 set and then clear
+            take_beats(2);
+            take_beats(1);
+            detection_reset_mid_record();
+            check_reg(REG_IRQ_STATUS);
+            take_beats(2);
+            clear_record_bit();
+            check_reg(REG_IRQ_STATUS);
+            take_beats(1);
+            detection_reset_mid_record();
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_RECORDS);
+            check_irq_pin();
+            take_beats(2);
+            sink.skip_budget = 0;
+            check_reg(REG_IRQ_STATUS);
+            check_reg(REG_RECORDS);
+            note($sformatf("%0d records lost to the detection resets", sink.skipped));
+
+            // rst_n after a first beat
+            take_beats(1);
+            record_watch = 0;
+            pins.rst_n = 1'b0;
+            sink.relax = 1;
+            sink.drop_partial = 1;
+            model.chip_reset();
+            #20.0;
+            if (det_valid_pin !== 1'b0 || irq_pin !== 1'b0) fail("det_valid or irq is set during reset");
+            #180.0;
+            pins.rst_n = 1'b1;
+            #100.0;
+            spi.write(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD), 0);
+            model.write_register(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD));
+            sink.relax = 0;
+            sink.drop_partial = 1;
+            check_reg(REG_IRQ_ENABLE);
+            check_reg(REG_IRQ_STATUS);
+            check_irq_pin();
+            drain();
+            check_registers();
+        endtask
     endclass
 
 endpackage
