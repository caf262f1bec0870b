package vfb_runs;

    import vfb_model::*;
    import vfb_bench_pkg::*;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;

    // mode-0 host at 20 MHz
    class spi_host;
        virtual vfb_pins pins;
        bit locked = 0;
        bit relax_miso = 0;
        int frames = 0;
        int current_bit = -1;
        int pause_count = 0;
        realtime turnaround_start;
        realtime turnaround_end;

        localparam real HALF_PERIOD = 25.0;

        function new(virtual vfb_pins pins);
            this.pins = pins;
            pins.spi_sck = 1'b0;
            pins.spi_cs_n = 1'b1;
            pins.spi_mosi = 1'b0;
        endfunction

        task acquire();
            while (locked) #10.0;
            locked = 1;
        endtask

        task release_lock();
            locked = 0;
        endtask

        // a released miso reads 1 through the pull-up
        function void check_released(string where);
            if (!relax_miso && miso_pin !== 1'b1) begin
                fail($sformatf("spi_miso is %b %s, where it must be high impedance", miso_pin, where));
            end
        endfunction

        task select(input bit random_phase);
            if (random_phase) #(real'(rng.range(0, 49999)) / 1000.0);
            check_released("before the frame");
            pins.spi_cs_n = 1'b0;
        endtask

        task deselect();
            if (verbose) note($sformatf("spi frame %0d ends", frames));
            pins.spi_mosi = 1'b0;
            pins.spi_cs_n = 1'b1;
            frames++;
            #20.0;
            check_released("after the frame");
            #(30.0 + real'(rng.range(0, 5000)) / 1000.0);
        endtask

        // bits of a frame
        task clock_bits(input bit mosi[$], output bit miso[$], input int data_first, input int data_count);
            logic held;
            miso.delete();
            held = 1'bx;
            if (mosi.size() > 0) pins.spi_mosi = mosi[0];
            #(50.0 + real'(rng.range(0, 5000)) / 1000.0);
            foreach (mosi[i]) begin
                logic value;
                value = miso_pin;
                if (verbose) note($sformatf("spi frame %0d bit %0d mosi %b miso %b", frames, i, mosi[i], value));
                if (!relax_miso) begin
                    if (value !== 1'b0 && value !== 1'b1) begin
                        fail($sformatf("spi_miso is %b at bit %0d of frame %0d", value, i, frames));
                    end
                    if (i > 0 && held !== value) begin
                        fail($sformatf("spi_miso changed later than 20 ns after the falling edge at bit %0d", i));
                    end
                    if ((i < data_first || i >= data_first + data_count) && value !== 1'b0) begin
                        fail($sformatf("spi_miso is not 0 outside the data bits at bit %0d of frame %0d", i, frames));
                    end
                end
                miso.push_back(value === 1'b1);
                pins.spi_sck = 1'b1;
                current_bit = i;
                if (i == data_first - 9) turnaround_start = $realtime;
                if (i == data_first) turnaround_end = $realtime;
                #(HALF_PERIOD);
                pins.spi_sck = 1'b0;
                if (i + 1 < mosi.size()) pins.spi_mosi = mosi[i + 1];
                #20.0;
                held = miso_pin;
                #(HALF_PERIOD - 20.0);
            end
            current_bit = -1;
        endtask

        task transfer(input bit mosi[$], output bit miso[$], input int data_first, input int data_count,
                      input bit random_phase = 1);
            select(random_phase);
            clock_bits(mosi, miso, data_first, data_count);
            deselect();
        endtask

        task write(input bit [6:0] address, input logic [15:0] data, input bit random_phase = 1);
            bit mosi[$];
            bit miso[$];
            acquire();
            push_bits(mosi, int'({1'b0, address}), 8);
            push_bits(mosi, {16'h0000, data}, 16);
            transfer(mosi, miso, 1 << 20, 0, random_phase);
            release_lock();
        endtask

        // burst to one address
        task write_burst(input bit [6:0] address, input logic [15:0] data[$], input int extra_bits = 0);
            bit mosi[$];
            bit miso[$];
            acquire();
            push_bits(mosi, int'({1'b0, address}), 8);
            foreach (data[i]) push_bits(mosi, {16'h0000, data[i]}, 16);
            for (int i = 0; i < extra_bits; i++) mosi.push_back(rng.chance(50));
            transfer(mosi, miso, 1 << 20, 0);
            release_lock();
        endtask

        task read(input bit [6:0] address, output logic [15:0] data, input int extra_bits = 0);
            bit mosi[$];
            bit miso[$];
            acquire();
            push_bits(mosi, int'({1'b1, address}), 8);
            push_bits(mosi, rng.range(0, 255), 8);
            push_bits(mosi, rng.range(0, 65535), 16);
            for (int i = 0; i < extra_bits; i++) mosi.push_back(rng.chance(50));
            transfer(mosi, miso, 16, 16);
            for (int i = 0; i < 16; i++) data[15 - i] = miso[16 + i];
            release_lock();
        endtask

        // frame cut short
        task partial(input bit bits[$], input int count, input bit random_phase = 1);
            bit mosi[$];
            bit miso[$];
            acquire();
            for (int i = 0; i < count && i < bits.size(); i++) mosi.push_back(bits[i]);
            transfer(mosi, miso, bits[0] ? 16 : 1 << 20, bits[0] ? 16 : 0, random_phase);
            release_lock();
        endtask

        // frame held open across a pause
        task interrupted(input bit first[$], input real pause_ns, input bit second[$]);
            bit miso[$];
            acquire();
            select(1);
            clock_bits(first, miso, 1 << 20, 0);
            pause_count++;
            #(pause_ns);
            if (second.size() > 0) clock_bits(second, miso, 1 << 20, 0);
            deselect();
            release_lock();
        endtask
    endclass

    // source-synchronous video at 40 MHz
    class video_source;
        virtual vfb_pins pins;
        int gap_percent = 0;
        longint samples = 0;

        function new(virtual vfb_pins pins);
            this.pins = pins;
            pins.vid_valid = 1'b0;
            pins.vid_data = 8'h00;
            pins.vid_sol = 1'b0;
            pins.vid_sos = 1'b0;
        endfunction

        // pins change mid-cycle and turn to noise after the hold time
        task drive(input byte unsigned data, input bit sol, input bit sos);
            @(negedge pins.vid_clk);
            pins.vid_valid = 1'b1;
            pins.vid_data = data;
            pins.vid_sol = sol;
            pins.vid_sos = sos;
            samples++;
            @(posedge pins.vid_clk);
            #5.0;
            scramble();
        endtask

        function void scramble();
            pins.vid_valid = 1'b0;
            pins.vid_data = 8'(rng.next());
            pins.vid_sol = rng.chance(50);
            pins.vid_sos = rng.chance(20);
        endfunction

        task idle(input int cycles);
            repeat (cycles) begin
                @(negedge pins.vid_clk);
                scramble();
            end
        endtask

        task send(input byte unsigned line_samples[$], input bit sos);
            foreach (line_samples[i]) begin
                if (i > 0 && gap_percent > 0 && rng.chance(gap_percent)) idle(rng.range(1, 3));
                drive(line_samples[i], i == 0, sos && i == 0);
            end
        endtask
    endclass

    class runs;
        virtual vfb_pins pins;
        spi_host spi;
        video_source video;
        logic [15:0] workload_entries[$];
        bit reads_done;
        int counter_reads;
        int held_tag;

        // settings of the scan being sent
        int scan_az;
        int scan_rg;
        int scan_t1;
        int scan_t2;
        int scan_t3;

        function new(virtual vfb_pins pins);
            this.pins = pins;
            spi = new(pins);
            video = new(pins);
        endfunction

        task run(string name);
            case (name)
                "workload": test_workload();
                "registers": test_registers();
                "edges": test_edges();
                "short_lines": test_short_lines();
                "stalls": test_stalls();
                "settings": test_settings();
                "overload": test_overload();
                "reset_engine": test_reset_engine();
                "reset_ingest": test_reset_ingest();
                "reset_detect": test_reset_detect();
                "reset_chip": test_reset_chip();
                default: fail($sformatf("no test named %s", name));
            endcase
        endtask

        // registers
        function string register_name(bit [6:0] address);
            case (address)
                REG_ID: return "ID";
                REG_CTRL: return "CTRL";
                REG_STATUS: return "STATUS";
                REG_IRQ_STATUS: return "IRQ_STATUS";
                REG_IRQ_ENABLE: return "IRQ_ENABLE";
                REG_WIN_AZ_START: return "WIN_AZ_START";
                REG_WIN_RG_START: return "WIN_RG_START";
                REG_THRESH_LO: return "THRESH_LO";
                REG_THRESH_HI: return "THRESH_HI";
                REG_DET_THRESH: return "DET_THRESH";
                REG_GRID_COUNT: return "GRID_COUNT";
                REG_GRID_INDEX: return "GRID_INDEX";
                REG_GRID_DATA: return "GRID_DATA";
                REG_LINES_DROPPED: return "LINES_DROPPED";
                REG_SHORT_LINES: return "SHORT_LINES";
                REG_RECORDS: return "RECORDS";
                REG_SCANS: return "SCANS";
                REG_PASS_CYCLES: return "PASS_CYCLES";
                default: return $sformatf("address 0x%02h", address);
            endcase
        endfunction

        task write_reg(input bit [6:0] address, input logic [15:0] data);
            spi.write(address, data);
            model.write_register(address, data);
        endtask

        task read_reg(input bit [6:0] address, output logic [15:0] value);
            spi.read(address, value);
        endtask

        task check_reg(input bit [6:0] address);
            logic [15:0] got;
            logic [15:0] want;
            logic [15:0] mask;
            read_reg(address, got);
            model.expected_read(address, want, mask);
            if ($isunknown(want & mask)) return;
            if ((got & mask) !== (want & mask)) begin
                fail($sformatf("%s reads 0x%04h, expected 0x%04h (bits 0x%04h compared)", register_name(address), got,
                               want, mask));
            end
        endtask

        task check_registers();
            bit [6:0] addresses[$];
            addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_WIN_AZ_START,
                          REG_WIN_RG_START, REG_THRESH_LO, REG_THRESH_HI, REG_DET_THRESH, REG_GRID_COUNT,
                          REG_GRID_INDEX, REG_GRID_DATA, 7'h0D, 7'h0F, REG_LINES_DROPPED, REG_SHORT_LINES,
                          REG_RECORDS, REG_SCANS, REG_PASS_CYCLES, 7'h15, 7'h7F};
            foreach (addresses[i]) check_reg(addresses[i]);
            check_irq_pin();
        endtask

        task check_counters();
            check_reg(REG_STATUS);
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_LINES_DROPPED);
            check_reg(REG_SHORT_LINES);
            check_reg(REG_RECORDS);
            check_reg(REG_SCANS);
            check_irq_pin();
        endtask

        task check_irq_pin();
            #(4.0 * clk_period_ns);
            if (irq_pin !== model.irq_level()) begin
                fail($sformatf("irq is %b, expected %b (IRQ_STATUS 0x%h, IRQ_ENABLE 0x%h)", irq_pin, model.irq_level(),
                               model.irq_status, model.irq_enable));
            end
        endtask

        // only a 128-hypothesis pass that nothing holds up has an exact length
        task check_pass_cycles(input bit exact, output int value);
            logic [15:0] got;
            read_reg(REG_PASS_CYCLES, got);
            value = int'(got);
            if (model.pass_cycles_floor != GRID_SIZE) exact = 0;
            if (exact ? value != model.pass_cycles_floor : value < model.pass_cycles_floor) begin
                fail($sformatf("PASS_CYCLES reads %0d, expected %s%0d (one group of four a cycle)", value,
                               exact ? "" : "at least ", model.pass_cycles_floor));
            end
            if (model.pass_cycles_floor == 0 && value != 0) begin
                fail($sformatf("PASS_CYCLES reads %0d with no pass", value));
            end
        endtask

        task set_run(input bit run);
            write_reg(REG_CTRL, {15'h0000, run});
        endtask

        task load_grid(input logic [15:0] entries[$]);
            write_reg(REG_GRID_INDEX, 16'h0000);
            spi.write_burst(REG_GRID_DATA, entries);
            foreach (entries[i]) model.write_register(REG_GRID_DATA, entries[i]);
        endtask

        // power-up reset
        task power_on();
            pins.rst_n = 1'b0;
            sink.relax = 1;
            sink.drop_partial = 1;
            #200.0;
            pins.rst_n = 1'b1;
            model.chip_reset();
            #100.0;
            repeat (8) @(posedge pins.clk);
            sink.relax = 0;
            sink.drop_partial = 1;
            sink.monitor_on = 1;
        endtask

        // grids
        function bit group_fits(int va, int base);
            logic [15:0] members[$];
            bit valid[$];
            for (int m = 0; m < LANES; m++) members.push_back(make_entry(va, base + m));
            group_validity(members, valid);
            foreach (valid[i]) if (!valid[i]) return 0;
            return 1;
        endfunction

        // valid groups, slowest first
        function void valid_groups(int count, int stride, ref logic [15:0] entries[$]);
            int azimuth [5];
            int found;
            azimuth = '{0, 1, -1, 2, -2};
            entries.delete();
            found = 0;
            for (int step = 0; found < count && step < 64; step++) begin
                for (int side = 0; side < 2 && found < count; side++) begin
                    int base;
                    int va;
                    base = (side == 0) ? step * stride : -step * stride - LANES;
                    if (base + LANES - 1 > 127 || base < -128) continue;
                    va = azimuth[found % 5];
                    if (!group_fits(va, base)) continue;
                    for (int m = 0; m < LANES; m++) entries.push_back(make_entry(va, base + m));
                    found++;
                end
            end
        endfunction

        // video
        function void upcoming_settings();
            if (model.settings_pending) begin
                scan_az = int'(model.win_az_start);
                scan_rg = int'(model.win_rg_start);
                scan_t1 = int'(model.thresh_lo[7:0]);
                scan_t2 = int'(model.thresh_lo[15:8]);
                scan_t3 = int'(model.thresh_hi);
            end else begin
                scan_az = model.active_az;
                scan_rg = model.active_rg;
                scan_t1 = model.active_t1;
                scan_t2 = model.active_t2;
                scan_t3 = model.active_t3;
            end
        endfunction

        function void window_samples(scene content, int scan, int line, int cells, ref byte unsigned samples[$]);
            byte unsigned level [WINDOW_CELLS];
            samples.delete();
            content.levels(scan, line, level);
            for (int i = 0; i < scan_rg; i++) samples.push_back(byte'(rng.next()));
            for (int r = 0; r < cells; r++) samples.push_back(amplitude(int'(level[r]), scan_t1, scan_t2, scan_t3));
            if (content.sweep_line == line) begin
                byte unsigned values[$];
                sweep_samples(values);
                for (int r = 0; r < cells && r < values.size(); r++) samples[scan_rg + r] = values[r];
            end
            if (cells == WINDOW_CELLS) begin
                int tail;
                tail = rng.range(0, 3);
                for (int i = 0; i < tail; i++) samples.push_back(byte'(rng.next()));
            end
            if (samples.size() == 0) samples.push_back(8'h00);
        endfunction

        // Take the nearest samples on each side of every threshold that differ from it in a given bit. With odd
        // thresholds this moves a sample across a threshold for every vid_data bit stuck at either value.
        function void sweep_samples(ref byte unsigned values[$]);
            int thresholds [3];
            thresholds = '{scan_t1, scan_t2, scan_t3};
            values.delete();
            foreach (thresholds[i]) begin
                for (int b = 0; b < 8; b++) begin
                    for (int x = thresholds[i] - 1; x >= 0 && x >= thresholds[i] - (1 << b); x--) begin
                        if (!x[b]) begin
                            values.push_back(byte'(x));
                            break;
                        end
                    end
                    for (int x = thresholds[i]; x < 256 && x < thresholds[i] + (1 << b); x++) begin
                        if (x[b]) begin
                            values.push_back(byte'(x));
                            break;
                        end
                    end
                end
            end

            // every bit must decide some sample
            for (int b = 0; b < 8; b++) begin
                for (int stuck = 0; stuck < 2; stuck++) begin
                    bit decides;
                    decides = 0;
                    foreach (values[i]) begin
                        int faulty;
                        faulty = stuck ? (int'(values[i]) | (1 << b)) : (int'(values[i]) & ~(1 << b));
                        if (quantize(int'(values[i]), scan_t1, scan_t2, scan_t3)
                            != quantize(faulty, scan_t1, scan_t2, scan_t3)) decides = 1;
                    end
                    if (!decides) fail($sformatf("bench case: no sweep sample shows vid_data[%0d] stuck at %0d", b, stuck));
                end
            end
        endfunction

        function void filler_samples(int length, ref byte unsigned samples[$]);
            samples.delete();
            for (int i = 0; i < length; i++) samples.push_back(byte'(rng.next()));
        endfunction

        task send_line(input bit sos, input byte unsigned samples[$], input bit feed = 1);
            if (feed) model.feed_line(sos, samples);
            video.send(samples, sos);
        endtask

        // pacing
        task wait_room();
            while (model.pending_through(model.line_tag - 1)) #100.0;
        endtask

        task send_window_line(input scene content, input int scan, input int line, input int cells = 128,
                              input bit pace = 0);
            byte unsigned samples[$];
            window_samples(content, scan, line, cells, samples);
            if (pace) wait_room();
            send_line(scan_az == 0 && line == 0, samples);
        endtask

        task start_scan_lines();
            upcoming_settings();
            for (int line = 0; line < scan_az; line++) begin
                byte unsigned samples[$];
                filler_samples(2, samples);
                send_line(line == 0, samples);
            end
        endtask

        task send_scan(input scene content, input int scan, input int lines, input int gap = 0,
                       input bit pace = 0);
            if (verbose) note($sformatf("scan %0d, %0d records taken", scan, sink.records));
            start_scan_lines();
            for (int line = 0; line < lines; line++) send_window_line(content, scan, line, 128, pace);
            if (gap > 0) video.idle(gap);
        endtask

        // records
        task drain(input realtime timeout = 400000.0);
            realtime start;
            start = $realtime;
            while (model.required_count() > 0) begin
                if ($realtime - start > timeout) begin
                    fail($sformatf("%0d expected records did not arrive, the first is %s", model.required_count(),
                                   record_text(model.expected[0].word)));
                end
                #200.0;
            end
            while ($realtime - sink.last_record_time < 4000.0 || $realtime - start < 3000.0) #500.0;
            model.drop_optional();
        endtask

        // targets
        function bit trail_fits(int va, int vr, int line, int range_cell, int lines);
            for (int age = 0; age < AGES; age++) begin
                int l;
                int r;
                l = line - age_offset(age, va);
                r = range_cell - age_offset(age, vr);
                if (l < 0 || l >= lines || r < 0 || r >= WINDOW_CELLS) return 0;
            end
            return 1;
        endfunction

        function void random_targets(scene content, logic [15:0] entries[$], int count, int first_scan,
                                     int last_scan, int lines);
            int placed;
            placed = 0;
            for (int attempt = 0; attempt < 100 * count && placed < count; attempt++) begin
                int h;
                int line;
                int range_cell;
                h = rng.range(0, entries.size() - 1);
                line = rng.range(0, lines - 1);
                range_cell = rng.range(0, WINDOW_CELLS - 1);
                if (!trail_fits(entry_va(entries[h]), entry_vr(entries[h]), line, range_cell, lines)) continue;
                content.add(h, entries[h], line, range_cell, rng.range(first_scan, last_scan));
                placed++;
            end
        endfunction

        // still targets
        function int still_hypothesis(logic [15:0] entries[$]);
            foreach (entries[i]) if (entries[i] == 16'h0000) return i;
            return -1;
        endfunction

        function void still_targets(scene content, logic [15:0] entries[$], int line, int first_cell, int count,
                                    int spacing = 1);
            int h;
            h = still_hypothesis(entries);
            for (int i = 0; i < count; i++) content.add(h, entries[h], line, first_cell + i * spacing, 0);
        endfunction

        // anchor check
        function void verify_anchors(scene content, int scan, int line);
            foreach (content.targets[i]) begin
                target item;
                bit found;
                item = content.targets[i];
                if (!item.scores_own || item.anchor_scan != scan || item.line != line) continue;
                found = 0;
                foreach (model.expected[j]) begin
                    logic [31:0] word;
                    word = model.expected[j].word;
                    if (model.expected[j].line_tag != model.line_tag || int'(word[23:17]) != item.range_cell) continue;
                    found = 1;
                    if (int'(word[9:5]) != MAX_SCORE || int'(word[16:10]) != item.hypothesis) begin
                        fail($sformatf("bench case: target on hypothesis %0d at line %0d cell %0d gives %s",
                                       item.hypothesis, line, item.range_cell, record_text(word)));
                    end
                end
                if (!found) begin
                    fail($sformatf("bench case: target at line %0d cell %0d gives no record", line, item.range_cell));
                end
            end
        endfunction

        // dry run to drop colliding targets
        function void prune_targets(scene content, logic [15:0] entries[$], int count, int scans, int lines);
            chip_model dry;
            target kept[$];
            int t1;
            int t2;
            int t3;
            for (int round = 0; round < 4; round++) begin
                bit bad [int];
                dry = new();
                dry.ctrl = 4'h1;
                foreach (entries[i]) dry.grid[i] = entries[i];
                dry.grid_count = 8'(count);
                dry.det_thresh = 5'd0;
                t1 = dry.active_t1;
                t2 = dry.active_t2;
                t3 = dry.active_t3;
                for (int scan = 0; scan < scans; scan++) begin
                    for (int line = 0; line < lines; line++) begin
                        byte unsigned level [WINDOW_CELLS];
                        byte unsigned samples[$];
                        content.levels(scan, line, level);
                        for (int r = 0; r < WINDOW_CELLS; r++) samples.push_back(amplitude(int'(level[r]), t1, t2, t3));
                        dry.feed_line(line == 0, samples);
                        foreach (content.targets[i]) begin
                            if (!content.targets[i].scores_own) continue;
                            if (content.targets[i].anchor_scan != scan || content.targets[i].line != line) continue;
                            foreach (dry.expected[j]) begin
                                logic [31:0] word;
                                word = dry.expected[j].word;
                                if (dry.expected[j].line_tag != dry.line_tag) continue;
                                if (int'(word[23:17]) != content.targets[i].range_cell) continue;
                                if (int'(word[9:5]) != MAX_SCORE) bad[i] = 1;
                                if (int'(word[16:10]) != content.targets[i].hypothesis) bad[i] = 1;
                            end
                        end
                        dry.expected.delete();
                    end
                end
                if (bad.size() == 0) return;
                kept.delete();
                foreach (content.targets[i]) if (!bad.exists(i)) kept.push_back(content.targets[i]);
                content.targets = kept;
            end
        endfunction

        // record timing against the pass
        task check_record_timing(input int groups);
            int checked;
            checked = 0;
            foreach (sink.segment_first[key]) begin
                int segment;
                segment = key % 4;
                for (int later = segment + 1; later < 4; later++) begin
                    realtime gap;
                    if (!sink.segment_first.exists(key - segment + later)) continue;
                    if (sink.queued_at(sink.segment_first[key])) continue;
                    gap = sink.segment_first[key - segment + later] - sink.segment_first[key];
                    checked++;
                    if (gap < real'(groups * (later - segment) - 4) * clk_period_ns) begin
                        fail($sformatf("segments %0d and %0d of a line sent records %0.1f ns apart, under %0d groups",
                                       segment, later, gap, groups * (later - segment)));
                    end
                end
            end
            note($sformatf("%0d segment pairs timed against the pass", checked));
        endtask

        // runs
        task send_lines(input scene content, input int scan, input int first, input int last,
                        input bit pace = 0);
            for (int line = first; line <= last; line++) send_window_line(content, scan, line, 128, pace);
        endtask

        task wait_samples(input longint count);
            longint start;
            start = video.samples;
            while (video.samples < start + count) #25.0;
        endtask

        // pass held up on a dense line
        task stall_on_dense_line(input scene content, input int scan, input int line);
            while (model.pending_through(model.line_tag)) #100.0;
            #2000.0;
            sink.ready_mode = READY_LOW;
            send_window_line(content, scan, line);
            held_tag = model.line_tag;
            video.idle(4);
            #4000.0;
            model.engine_busy = 1;
            model.busy_known = 1;
            check_reg(REG_STATUS);
        endtask

        task end_stall();
            sink.ready_mode = READY_ALWAYS;
            drain();
            model.engine_busy = 0;
        endtask

        task base_setup(input int det_thresh, input int groups, input int irq_enable = 0);
            power_on();
            valid_groups(groups, 4, workload_entries);
            if (workload_entries.size() != groups * LANES) fail("bench case: too few valid groups of four");
            load_grid(workload_entries);
            if (groups * LANES != GRID_SIZE) write_reg(REG_GRID_COUNT, 16'(groups * LANES));
            write_reg(REG_DET_THRESH, 16'(det_thresh));
            if (irq_enable != 0) write_reg(REG_IRQ_ENABLE, 16'(irq_enable));
            set_run(1);
            irq_must_be_low = (irq_enable == 0);
        endtask

        task test_workload();
            scene content;
            int lines;
            int cycles;
            lines = 16;
            time_limit = 3.0e6;
            base_setup(12, 32);
            content = new(3);
            random_targets(content, workload_entries, 30, 5, 7, lines);
            sink.ready_mode = READY_ALWAYS;
            for (int scan = 0; scan < 8; scan++) send_scan(content, scan, lines);
            video.idle(8);
            drain();
            check_counters();
            check_pass_cycles(1, cycles);
            check_record_timing((model.hypothesis_count() + LANES - 1) / LANES);
            if (sink.records == 0) fail("the workload gave no records");
            $display("FIGURE line_cycles %0d", cycles);
        endtask

        task interrupted_frame(input bit first[$], input bit second[$]);
            bit relax;
            int pauses;
            pauses = spi.pause_count;
            relax = spi.relax_miso;
            spi.relax_miso = 1;
            fork
                spi.interrupted(first, 500.0, second);
                begin
                    while (spi.pause_count == pauses) #5.0;
                    #50.0;
                    pins.rst_n = 1'b0;
                    sink.relax = 1;
                    sink.drop_partial = 1;
                    model.chip_reset();
                    #150.0;
                    pins.rst_n = 1'b1;
                end
            join
            spi.relax_miso = relax;
            repeat (4) @(posedge pins.clk);
            sink.relax = 0;
            sink.drop_partial = 1;
        endtask

        task test_registers();
            logic [15:0] value;
            logic [15:0] entries[$];
            logic [15:0] words[$];
            bit bits[$];
            bit none[$];
            bit second[$];
            bit [6:0] writable[$];
            scene content;
            time_limit = 2.0e6;

            // first frame 100 ns after reset
            pins.rst_n = 1'b0;
            sink.relax = 1;
            sink.drop_partial = 1;
            #150.0;
            if (irq_pin !== 1'b0 || det_valid_pin !== 1'b0) fail("irq or det_valid is set during reset");
            spi.check_released("during reset");
            #50.0;
            pins.rst_n = 1'b1;
            model.chip_reset();
            #100.0;
            spi.write(REG_WIN_AZ_START, 16'h3C5A, 0);
            model.write_register(REG_WIN_AZ_START, 16'h3C5A);
            sink.relax = 0;
            sink.drop_partial = 1;
            sink.monitor_on = 1;
            sink.expect_idle = 1;
            check_reg(REG_WIN_AZ_START);
            check_registers();

            // register widths
            writable = '{REG_IRQ_ENABLE, REG_WIN_AZ_START, REG_WIN_RG_START, REG_THRESH_LO, REG_THRESH_HI,
                         REG_DET_THRESH, REG_GRID_COUNT, REG_GRID_INDEX};
            foreach (writable[i]) begin
                write_reg(writable[i], 16'hFFFF);
                check_reg(writable[i]);
                write_reg(writable[i], 16'h0000);
                check_reg(writable[i]);
                write_reg(writable[i], 16'(rng.next()));
                check_reg(writable[i]);
            end
            write_reg(REG_CTRL, 16'hFFFF);
            check_reg(REG_CTRL);
            write_reg(REG_CTRL, 16'h0000);
            check_reg(REG_CTRL);
            write_reg(REG_IRQ_ENABLE, 16'h0000);
            irq_must_be_low = 1;

            // read-only and unlisted addresses
            write_reg(REG_ID, 16'h0000);
            write_reg(REG_STATUS, 16'hFFFF);
            write_reg(7'h0D, 16'hFFFF);
            write_reg(7'h0F, 16'hFFFF);
            write_reg(7'h15, 16'hFFFF);
            write_reg(7'h7F, 16'hFFFF);
            check_registers();

            // grid in one frame
            for (int i = 0; i < GRID_SIZE; i++) entries.push_back(16'(rng.next()));
            load_grid(entries);
            check_reg(REG_GRID_INDEX);
            for (int i = 0; i < 6; i++) begin
                write_reg(REG_GRID_INDEX, 16'(rng.range(0, 127)));
                check_reg(REG_GRID_DATA);
                check_reg(REG_GRID_DATA);
                check_reg(REG_GRID_INDEX);
            end

            // stray bits and index wrap
            write_reg(REG_GRID_INDEX, 16'd126);
            words = '{16'hA501, 16'h5AFE, 16'h00FF};
            spi.write_burst(REG_GRID_DATA, words, 5);
            foreach (words[i]) model.write_register(REG_GRID_DATA, words[i]);
            check_reg(REG_GRID_INDEX);
            for (int i = 126; i < 130; i++) begin
                write_reg(REG_GRID_INDEX, 16'(i % 128));
                check_reg(REG_GRID_DATA);
            end

            // short write frame
            push_bits(bits, int'({1'b0, REG_WIN_RG_START}), 8);
            push_bits(bits, int'(16'h7777), 16);
            spi.partial(bits, 18);
            check_reg(REG_WIN_RG_START);

            // two writes in one frame
            words = '{16'h1111, 16'h2222};
            spi.write_burst(REG_WIN_RG_START, words);
            foreach (words[i]) model.write_register(REG_WIN_RG_START, words[i]);
            check_reg(REG_WIN_RG_START);

            // long read frame
            spi.read(REG_ID, value, 8);
            if (value !== CHIP_ID) fail($sformatf("ID reads 0x%04h in a long frame", value));

            // frame reset by spi_cs_n
            bits.delete();
            push_bits(bits, int'({1'b0, REG_THRESH_LO}), 8);
            push_bits(bits, int'(16'h1234), 16);
            spi.partial(bits, 13);
            spi.write(REG_THRESH_LO, 16'h4321, 0);
            model.write_register(REG_THRESH_LO, 16'h4321);
            check_reg(REG_THRESH_LO);
            spi.partial(bits, 20, 0);
            check_reg(REG_THRESH_LO);
            bits.delete();
            push_bits(bits, int'({1'b1, REG_ID}), 8);
            push_bits(bits, 0, 16);
            spi.partial(bits, 21);
            check_reg(REG_ID);

            // refused grid writes
            write_reg(REG_GRID_INDEX, 16'd5);
            set_run(1);
            write_reg(REG_GRID_DATA, ~entries[5]);
            write_reg(REG_GRID_COUNT, 16'd3);
            check_reg(REG_GRID_INDEX);
            check_reg(REG_GRID_DATA);
            check_reg(REG_GRID_COUNT);
            check_reg(REG_STATUS);
            check_reg(REG_IRQ_STATUS);
            irq_must_be_low = 0;
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_REFUSED));
            check_irq_pin();
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_REFUSED));
            check_irq_pin();
            check_reg(REG_STATUS);
            set_run(0);
            write_reg(REG_GRID_DATA, 16'h0F0F);
            check_reg(REG_GRID_INDEX);

            // scan counter and scan_done
            write_reg(REG_WIN_AZ_START, 16'd0);
            write_reg(REG_WIN_RG_START, 16'd0);
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_SCAN_DONE));
            content = new(20);
            for (int scan = 0; scan < 3; scan++) begin
                start_scan_lines();
                send_window_line(content, scan, 0);
                send_window_line(content, scan, 1, 50);
                video.idle(40);
            end
            #6000.0;
            check_counters();
            write_reg(REG_IRQ_STATUS, 16'h000F);
            write_reg(REG_SCANS, 16'h0000);
            write_reg(REG_SHORT_LINES, 16'h0000);
            write_reg(REG_RECORDS, 16'h0000);
            write_reg(REG_LINES_DROPPED, 16'h0000);
            write_reg(REG_PASS_CYCLES, 16'h0000);
            check_counters();
            check_reg(REG_PASS_CYCLES);

            // rst_n in mid-frame
            bits.delete();
            push_bits(bits, int'({1'b0, REG_THRESH_HI}), 8);
            push_bits(bits, int'(16'h0055), 16);
            bits = bits[0:11];
            interrupted_frame(bits, none);
            check_registers();

            // new frame after rst_n
            bits.delete();
            push_bits(bits, int'({1'b0, REG_DET_THRESH}), 8);
            bits = bits[0:4];
            push_bits(second, int'({1'b0, REG_WIN_RG_START}), 8);
            push_bits(second, int'(16'h0ABC), 16);
            interrupted_frame(bits, second);
            model.write_register(REG_WIN_RG_START, 16'h0ABC);
            check_reg(REG_WIN_RG_START);
            check_reg(REG_DET_THRESH);
            check_reg(REG_CTRL);
        endtask

        // edge grid
        function void edge_grid(ref logic [15:0] entries[$]);
            int bases[$];
            int speeds[$];
            int azimuth [5];
            azimuth = '{0, 1, -1, 0, 2};
            for (int base = -100; base <= 96; base += 4) begin
                if (group_fits(0, base)) bases.push_back(base);
            end
            entries.delete();
            for (int g = 0; g < 28; g++) begin
                int base;
                int va;
                base = bases[(g * (bases.size() - 1)) / 27];
                va = azimuth[g % 5];
                if (!group_fits(va, base)) va = 0;
                for (int m = 0; m < LANES; m++) entries.push_back(make_entry(va, base + m));
            end
            for (int m = 0; m < LANES - 1; m++) entries.push_back(make_entry(0, 0));
            entries.push_back(make_entry(0, 80));
            for (int m = 0; m < LANES; m++) entries.push_back(make_entry(0, m - 2));
            for (int m = 0; m < LANES; m++) entries.push_back(make_entry(0, 16 + 4 * m));
            entries.push_back(make_entry(0, 8));
            entries.push_back(make_entry(0, 9));
            entries.push_back(make_entry(0, 10));
            entries.push_back(make_entry(1, 11));
        endfunction

        // edge targets
        function void edge_targets(scene content, logic [15:0] entries[$], int groups, int lines);
            int positions [6];
            int index;
            positions = '{0, 1, 2, 29, 30, 31};
            index = 0;
            for (int g = 0; g < groups; g++) begin
                for (int side = 0; side < 2; side++) begin
                    int h;
                    h = g * LANES + (side == 0 ? 0 : LANES - 1);
                    for (int attempt = 0; attempt < 16; attempt++) begin
                        int range_cell;
                        int line;
                        range_cell = 32 * ((index + attempt) % 4) + positions[index % 6];
                        line = (index / 3 + attempt * 5) % lines;
                        if (trail_fits(entry_va(entries[h]), entry_vr(entries[h]), line, range_cell, lines)) begin
                            content.add(h, entries[h], line, range_cell, 5 + index % 3);
                            break;
                        end
                    end
                    index++;
                end
            end
        endfunction

        task send_scan_checked(input scene content, input int scan, input int lines);
            start_scan_lines();
            for (int line = 0; line < lines; line++) begin
                send_window_line(content, scan, line);
                verify_anchors(content, scan, line);
            end
        endtask

        task change_grid_count(input int count);
            set_run(0);
            #2000.0;
            write_reg(REG_GRID_COUNT, 16'(count));
            check_reg(REG_GRID_COUNT);
            set_run(1);
        endtask

        task test_edges();
            scene content;
            logic [15:0] entries[$];
            int cycles;
            int lines;
            int placed;
            lines = 12;
            time_limit = 4.0e6;
            power_on();
            edge_grid(entries);
            load_grid(entries);

            // resets alone start no pass, though the grid holds invalid members
            set_run(1);
            for (int unit = CTRL_ENGINE_RESET; unit <= CTRL_DETECT_RESET; unit++) begin
                write_reg(REG_CTRL, 16'(1 | (1 << unit)));
                set_run(1);
            end
            #2000.0;
            check_reg(REG_STATUS);
            check_reg(REG_PASS_CYCLES);
            power_on();
            check_reg(REG_STATUS);
            check_reg(REG_PASS_CYCLES);
            check_reg(REG_GRID_COUNT);
            write_reg(REG_GRID_COUNT, 16'd112);
            write_reg(REG_DET_THRESH, 16'd15);
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_GRID_ERROR));
            set_run(1);
            content = new(0);
            edge_targets(content, entries, 28, lines);
            placed = content.targets.size();
            prune_targets(content, entries, 112, 8, lines);
            note($sformatf("%0d of %0d edge targets kept", content.targets.size(), placed));
            if (content.targets.size() < 40) fail("bench case: too few edge targets score on their own hypothesis");

            // targets on invalid members
            content.add(115, entries[115], 2, 110, 10, 0);
            content.add(123, entries[123], 1, 94, 10, 0);
            content.add(123, entries[123], 3, 61, 10, 0);
            for (int scan = 0; scan < 8; scan++) send_scan_checked(content, scan, lines);
            drain();
            check_counters();
            check_pass_cycles(0, cycles);

            // part group of valid members
            change_grid_count(115);
            send_scan(content, 8, 4);
            drain();
            check_reg(REG_STATUS);

            // member two word pairs away
            change_grid_count(116);
            send_scan(content, 9, 4);
            drain();
            check_reg(REG_STATUS);
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_GRID_ERROR));
            check_irq_pin();

            // straddling, plain and mixed groups
            change_grid_count(200);
            send_scan(content, 10, 4);
            drain();
            check_counters();
            check_pass_cycles(1, cycles);

            // part group and zero count
            write_reg(REG_PASS_CYCLES, 16'h0000);
            change_grid_count(37);
            send_scan(content, 11, 4);
            drain();
            check_pass_cycles(0, cycles);
            write_reg(REG_PASS_CYCLES, 16'h0000);
            change_grid_count(0);
            send_scan(content, 12, 4);
            drain();
            check_pass_cycles(0, cycles);
            check_counters();
            idle_lane_cases(13);
        endtask

        // A target on an idle entry must not reach the full score through a member, or a lane taken as a
        // member by mistake would not show.
        function void check_idle_target(target item);
            foreach (model.expected[i]) begin
                logic [31:0] word;
                word = model.expected[i].word;
                if (model.expected[i].line_tag != model.line_tag || int'(word[23:17]) != item.range_cell) continue;
                if (int'(word[9:5]) == MAX_SCORE) fail("bench case: the target on an idle lane scores through a member");
            end
        endfunction

        task send_idle_scan(input scene content, input int scan, input int lines);
            start_scan_lines();
            for (int line = 0; line < lines; line++) begin
                send_window_line(content, scan, line);
                verify_anchors(content, scan, line);
                foreach (content.targets[i]) begin
                    target item;
                    item = content.targets[i];
                    if (!item.scores_own && item.anchor_scan == scan && item.line == line) check_idle_target(item);
                end
            end
        endtask

        // Entries 36 to 38 form a valid group and entry 39 lies far from them, and the count leaves one to three
        // of them idle. A target on the first idle entry of 37 and 38 sits in the same scan as the target on
        // the last member.
        task idle_lane_cases(input int first_scan);
            scene content;
            int lines;
            lines = 4;
            set_run(0);
            #2000.0;
            write_reg(REG_GRID_INDEX, 16'd36);
            for (int m = 0; m < LANES - 1; m++) write_reg(REG_GRID_DATA, make_entry(0, 40 + m));
            write_reg(REG_GRID_DATA, make_entry(0, -100));
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_GRID_ERROR));
            content = new(0);
            for (int m = 0; m < LANES - 1; m++) begin
                content.add(36 + m, make_entry(0, 40 + m), m, 100 + m, first_scan + 5 + m);
                if (m > 0) content.add(36 + m, make_entry(0, 40 + m), m, 60 + m, first_scan + 4 + m, 0);
            end
            change_grid_count(37);
            for (int scan = first_scan; scan < first_scan + 6; scan++) send_idle_scan(content, scan, lines);

            // two and three members
            for (int count = 38; count < 40; count++) begin
                change_grid_count(count);
                send_idle_scan(content, first_scan + count - 32, lines);
            end
            drain();
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();
        endtask

        // line of a given cell count
        task send_cells(input scene content, input int scan, input int line, input int cells);
            send_window_line(content, scan, line, cells);
        endtask

        task send_fillers(input int first, input int last);
            int gaps;
            gaps = video.gap_percent;
            video.gap_percent = 0;
            for (int line = first; line <= last; line++) begin
                byte unsigned samples[$];
                filler_samples(16, samples);
                send_line(0, samples);
            end
            video.gap_percent = gaps;
        endtask

        task short_head(input scene content, input int scan, input bit short_end);
            int cells [8];
            cells = '{128, 128, 100, 128, 31, 128, 0, 128};
            if (short_end) cells[7] = 50;
            start_scan_lines();
            for (int line = 0; line < 8; line++) send_cells(content, scan, line, cells[line]);
        endtask

        task test_short_lines();
            scene content;
            logic [15:0] entries[$];
            int cycles;
            time_limit = 4.0e6;
            power_on();
            valid_groups(2, 4, entries);
            load_grid(entries);
            write_reg(REG_GRID_COUNT, 16'd8);
            write_reg(REG_WIN_RG_START, 16'd20);
            write_reg(REG_DET_THRESH, 16'd4);
            set_run(1);
            irq_must_be_low = 1;
            video.gap_percent = 5;
            content = new(0);
            for (int line = 0; line < 8; line++) still_targets(content, entries, line, 10 + 7 * line, 3, 37);
            for (int line = 248; line < 256; line++) still_targets(content, entries, line, line - 240, 4, 29);
            random_targets(content, entries, 6, 5, 7, 8);

            for (int scan = 0; scan < 4; scan++) short_head(content, scan, 1);

            // short line 255
            for (int scan = 4; scan < 6; scan++) begin
                short_head(content, scan, 0);
                send_fillers(8, 247);
                for (int line = 248; line < 255; line++) send_cells(content, scan, line, 128);
                send_cells(content, scan, 255, scan == 4 ? 31 : 100);
            end

            // scan start after line 200
            short_head(content, 6, 0);
            send_fillers(8, 200);
            short_head(content, 7, 1);
            video.idle(8);
            drain();
            check_counters();
            check_pass_cycles(1, cycles);
        endtask

        // reads of a changing counter
        task read_changing_records();
            counter_reads = 0;
            while (!reads_done) begin
                logic [15:0] got;
                int low;
                int high;
                read_reg(REG_RECORDS, got);
                low = sink.records_at(spi.turnaround_start - 4.0 * clk_period_ns);
                high = sink.records_at(spi.turnaround_end);
                if (int'(got) < low % 65536 || int'(got) > high % 65536) begin
                    fail($sformatf("RECORDS read 0x%04h while it went from %0d to %0d in the turnaround byte", got, low,
                                   high));
                end
                counter_reads++;
                #(real'(rng.range(100, 400)));
            end
        endtask

        task test_stalls();
            scene content;
            int lines;
            int cycles;
            int held_cycles;
            lines = 6;
            time_limit = 6.0e6;
            base_setup(0, 32);
            write_reg(REG_THRESH_LO, 16'h8B35);
            write_reg(REG_THRESH_HI, 16'h00C9);
            content = new(35);
            content.sweep_line = 1;
            random_targets(content, workload_entries, 10, 5, 6, lines);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, 4);
            sink.low_min = 20;
            sink.low_max = 200;
            sink.high_max = 40;
            sink.ready_mode = READY_RANDOM;
            reads_done = 0;
            fork
                read_changing_records();
                begin
                    send_scan(content, 5, lines, 0, 1);

                    // next line behind a held-up pass
                    start_scan_lines();
                    send_lines(content, 6, 0, 1, 1);
                    wait_room();
                    stall_on_dense_line(content, 6, 2);
                    send_window_line(content, 6, 3);
                    video.idle(4);
                    #3000.0;
                    check_reg(REG_STATUS);
                    sink.ready_mode = READY_RANDOM;
                    model.busy_known = 0;
                    send_lines(content, 6, 4, 5, 1);
                    reads_done = 1;
                end
            join
            note($sformatf("%0d reads of RECORDS while it changed", counter_reads));
            sink.ready_mode = READY_ALWAYS;
            drain();
            model.engine_busy = 0;
            model.busy_known = 1;
            check_counters();
            check_pass_cycles(0, cycles);
            note($sformatf("longest pass %0d cycles", cycles));

            // held pass counts its stall
            held_cycles = sink.held_pass_floor(held_tag);
            note($sformatf("held pass at least %0d cycles by the detection port", held_cycles));
            if (held_cycles <= GRID_SIZE) begin
                fail($sformatf("bench case: the held pass is only known to last %0d cycles", held_cycles));
            end
            if (cycles < held_cycles) begin
                fail($sformatf("PASS_CYCLES reads %0d after a pass that the host held up for at least %0d cycles",
                               cycles, held_cycles));
            end

            // exact pass after a clear
            write_reg(REG_PASS_CYCLES, 16'h0000);
            write_reg(REG_DET_THRESH, 16'd31);
            start_scan_lines();
            send_lines(content, 7, 0, 1);
            video.idle(8);
            drain();
            check_pass_cycles(1, cycles);
        endtask

        task dense_scene(output scene content, input int noise, input int dense_line, input int lines);
            content = new(noise);
            still_targets(content, workload_entries, dense_line, 0, 12, 2);
            still_targets(content, workload_entries, dense_line + 1, 40, 3, 30);
            random_targets(content, workload_entries, 8, 5, 30, lines);
        endtask

        task test_settings();
            scene content;
            int lines;
            int scan;
            int cycles;
            lines = 4;
            time_limit = 6.0e6;
            base_setup(12, 16);
            write_reg(REG_WIN_RG_START, 16'd4);
            video.gap_percent = 3;
            dense_scene(content, 2, 2, lines);
            scan = 0;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, lines);

            // thresholds during a held-up pass
            start_scan_lines();
            send_lines(content, scan, 0, 1);
            stall_on_dense_line(content, scan, 2);
            write_reg(REG_THRESH_LO, 16'h30A0);
            write_reg(REG_DET_THRESH, 16'd10);
            write_reg(REG_GRID_COUNT, 16'd64);
            write_reg(REG_GRID_DATA, 16'h0101);
            check_reg(REG_STATUS);
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_GRID_COUNT);
            end_stall();
            send_lines(content, scan, 3, lines - 1);
            scan++;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, lines);

            // window and run during a held-up pass
            start_scan_lines();
            send_lines(content, scan, 0, 1);
            stall_on_dense_line(content, scan, 2);
            write_reg(REG_WIN_RG_START, 16'd9);
            write_reg(REG_WIN_AZ_START, 16'd2);
            write_reg(REG_THRESH_HI, 16'h00B0);
            set_run(0);
            write_reg(REG_GRID_COUNT, 16'd48);
            check_reg(REG_GRID_COUNT);
            end_stall();
            send_lines(content, scan, 3, lines - 1);
            video.idle(8);
            #3000.0;
            write_reg(REG_GRID_COUNT, 16'd48);
            check_reg(REG_GRID_COUNT);
            set_run(1);
            scan++;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, lines);

            // rewrite with the present value
            start_scan_lines();
            send_lines(content, scan, 0, 2);
            write_reg(REG_THRESH_HI, 16'h00B0);
            send_lines(content, scan, 3, lines - 1);
            scan++;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, lines);
            drain();
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        task test_overload();
            scene content;
            int lines;
            int cycles;
            logic [15:0] dropped;
            lines = 14;
            time_limit = 6.0e6;
            base_setup(12, 8, 1 << IRQ_DROPPED);
            dense_scene(content, 2, 2, 8);
            for (int line = 0; line < 6; line++) content.blank_line(7, line);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, 8);

            // host stall of about one scan
            sink.skip_budget = -1;
            start_scan_lines();
            send_lines(content, 5, 0, 1);
            sink.ready_mode = READY_LOW;
            model.lossy = 1;
            model.drops_known = 0;
            model.busy_known = 0;
            send_lines(content, 5, 2, lines - 1);
            model.force_drop_lines = 4;
            send_scan(content, 6, 4);
            model.lossy = 0;
            start_scan_lines();
            send_lines(content, 7, 0, 1);
            sink.ready_mode = READY_ALWAYS;
            send_lines(content, 7, 2, 7);

            // recovery
            for (int scan = 8; scan < 13; scan++) send_scan(content, scan, 8);
            drain();
            model.busy_known = 1;
            read_reg(REG_LINES_DROPPED, dropped);
            note($sformatf("%0d lines dropped", dropped));
            if (dropped < 16'd4) fail($sformatf("LINES_DROPPED reads %0d after a whole scan was dropped", dropped));
            write_reg(REG_LINES_DROPPED, 16'h0000);
            model.drops_known = 1;
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        task test_reset_engine();
            scene content;
            int lines;
            int cycles;
            lines = 8;
            time_limit = 4.0e6;
            base_setup(12, 8);
            dense_scene(content, 2, 3, lines);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, lines);
            start_scan_lines();
            send_lines(content, 5, 0, 2);
            stall_on_dense_line(content, 5, 3);
            send_window_line(content, 5, 4);

            // engine reset in mid-pass
            sink.skip_budget = 0;
            fork
                send_window_line(content, 5, 5);
                begin
                    wait_samples(20);
                    write_reg(REG_CTRL, 16'h0003);
                    model.busy_known = 0;
                    check_reg(REG_STATUS);
                    sink.ready_mode = READY_ALWAYS;
                    #500.0;
                    write_reg(REG_CTRL, 16'h0001);
                end
            join
            model.engine_busy = 0;
            send_scan(content, 6, lines);
            drain();
            for (int scan = 7; scan < 12; scan++) send_scan(content, scan, lines);
            drain();
            model.busy_known = 1;
            check_registers();
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        task test_reset_ingest();
            scene content;
            int lines;
            int cycles;
            int taken;
            logic [15:0] short_count;
            byte unsigned samples[$];
            byte unsigned held[$];
            lines = 8;
            time_limit = 4.0e6;
            base_setup(12, 8);
            dense_scene(content, 2, 2, lines);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, lines);
            start_scan_lines();
            send_lines(content, 5, 0, 3);

            // ingest reset in mid-line
            sink.skip_budget = -1;
            fork
                begin
                    window_samples(content, 5, 4, 128, samples);
                    video.send(samples, 0);
                    window_samples(content, 5, 5, 128, samples);
                    video.send(samples, 0);
                end
                begin
                    wait_samples(10);
                    write_reg(REG_CTRL, 16'h0005);
                end
            join

            // scan start in every cycle around the release
            fork
                write_reg(REG_CTRL, 16'h0001);
                begin
                    while (spi.current_bit != 20) #5.0;
                    #150.0;
                    repeat (6) video.drive(8'h00, 1, 1);
                end
            join
            video.idle(1600);

            // scan starts learned from SHORT_LINES
            upcoming_settings();
            window_samples(content, 6, 0, 128, held);
            video.send(held, 1);
            video.idle(200);
            read_reg(REG_SHORT_LINES, short_count);
            taken = int'(short_count) - model.short_lines;
            note($sformatf("%0d scan starts taken after the ingest reset ended", taken));
            if (taken < 0 || taken > 6) fail($sformatf("SHORT_LINES reads %0d after the ingest reset", short_count));
            repeat (taken) model.sample(8'h00, 1, 1);
            model.feed_line(1, held);
            send_lines(content, 6, 1, lines - 1);
            for (int scan = 7; scan < 13; scan++) send_scan(content, scan, lines);
            drain();
            check_registers();
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        task test_reset_detect();
            scene content;
            int lines;
            int cycles;
            lines = 6;
            time_limit = 6.0e6;
            base_setup(0, 8);
            content = new(30);
            random_targets(content, workload_entries, 6, 5, 6, lines);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, lines);
            start_scan_lines();
            send_lines(content, 5, 0, 2, 1);
            while (sink.records < 40) #100.0;

            // detection reset in mid-traffic
            sink.relax = 1;
            write_reg(REG_CTRL, 16'h0009);
            sink.drop_partial = 1;
            model.mark_outstanding_optional();
            sink.skip_budget = 9;
            sink.harden_on_match = 1;
            repeat (2) @(posedge det_clk_pin);
            sink.expect_idle = 1;
            #2000.0;
            sink.expect_idle = 0;
            write_reg(REG_CTRL, 16'h0001);
            repeat (4) @(posedge det_clk_pin);
            sink.relax = 0;
            send_lines(content, 5, 3, lines - 1, 1);
            send_scan(content, 6, lines, 0, 1);
            drain();
            sink.skip_budget = 0;
            note($sformatf("%0d records lost to the detection reset", sink.skipped));
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        task test_reset_chip();
            scene content;
            int lines;
            int cycles;
            lines = 6;
            time_limit = 4.0e6;
            base_setup(0, 8);
            irq_must_be_low = 0;
            content = new(30);
            random_targets(content, workload_entries, 6, 5, 11, lines);
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, lines);
            start_scan_lines();
            send_lines(content, 5, 0, 1, 1);

            // rst_n in mid-traffic
            sink.skip_budget = 0;
            fork
                send_lines(content, 5, 2, 3);
                begin
                    wait_samples(60);
                    pins.rst_n = 1'b0;
                    sink.relax = 1;
                    sink.drop_partial = 1;
                    model.chip_reset();
                    #20.0;
                    if (det_valid_pin !== 1'b0 || irq_pin !== 1'b0) fail("det_valid or irq is set during reset");
                    #180.0;
                    pins.rst_n = 1'b1;
                    #100.0;
                    spi.write(REG_IRQ_ENABLE, 16'h0009, 0);
                    model.write_register(REG_IRQ_ENABLE, 16'h0009);
                    sink.relax = 0;
                    sink.drop_partial = 1;
                    check_reg(REG_IRQ_ENABLE);
                end
            join
            check_registers();
            for (int i = 0; i < 4; i++) begin
                write_reg(REG_GRID_INDEX, 16'(rng.range(0, workload_entries.size() - 1)));
                check_reg(REG_GRID_DATA);
            end
            drain();
            write_reg(REG_DET_THRESH, 16'd0);
            write_reg(REG_GRID_COUNT, 16'(workload_entries.size()));
            set_run(1);
            for (int scan = 6; scan < 12; scan++) send_scan(content, scan, lines, 0, 1);
            drain();
            check_counters();
            check_pass_cycles(0, cycles);
        endtask
    endclass

endpackage
