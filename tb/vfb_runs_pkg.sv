package vfb_runs;

    import vfb_model::*;
    import vfb_bench_pkg::*;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;
    localparam int READY_COUNT = 3;

    // mode-0 host at 20 MHz
    class spi_host;
        virtual vfb_pins pins;
        bit locked = 0;
        bit relax_miso = 0;
        int frames = 0;
        int current_bit = -1;
        int last_rise_bit = -1;
        realtime last_rise;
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

        task select(input bit random_phase);
            if (random_phase) #(real'(rng.range(0, 49999)) / 1000.0);
            pins.spi_cs_n = 1'b0;
        endtask

        task deselect();
            if (verbose) note($sformatf("spi frame %0d ends", frames));
            pins.spi_mosi = 1'b0;
            pins.spi_cs_n = 1'b1;
            frames++;
            #(50.0 + real'(rng.range(0, 5000)) / 1000.0);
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
                last_rise_bit = i;
                last_rise = $realtime;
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

        task read(input bit [6:0] address, output logic [15:0] data, input int extra_bits = 0,
                  input bit random_phase = 1);
            bit mosi[$];
            bit miso[$];
            acquire();
            push_bits(mosi, int'({1'b1, address}), 8);
            push_bits(mosi, rng.range(0, 255), 8);
            push_bits(mosi, rng.range(0, 65535), 16);
            for (int i = 0; i < extra_bits; i++) mosi.push_back(rng.chance(50));
            transfer(mosi, miso, 16, 16, random_phase);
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

        // record bit on irq
        bit record_watch;
        int next_take;
        int record_sets;
        int clears_checked;
        bit clearing;
        bit service_done;
        int service_rounds;
        int record_base;
        realtime landing;
        int set_before;
        int same_cycle;
        int set_after;
        int latest_clears;
        realtime irq_edges[$];
        bit irq_levels[$];
        string trial_context;

        // queue full
        realtime rise_delays[$];
        realtime reset_cleared;
        realtime reset_ended;

        // RECORDS clears and detection resets against a record
        int clear_counts[$];
        int clear_edges[$];
        int clear_landing_edge;
        int refill_scan = 10;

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
                "irq_record": test_irq_record();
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
                REG_REVISION: return "REVISION";
                REG_LINES_DROPPED: return "LINES_DROPPED";
                REG_SHORT_LINES: return "SHORT_LINES";
                REG_RECORDS: return "RECORDS";
                REG_SCANS: return "SCANS";
                REG_PASS_CYCLES: return "PASS_CYCLES";
                default: return $sformatf("address 0x%02h", address);
            endcase
        endfunction

        task write_reg(input bit [6:0] address, input logic [15:0] data);
            if (address == REG_IRQ_STATUS) model.mark_backlog();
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
                          REG_GRID_INDEX, REG_GRID_DATA, 7'h0D, REG_REVISION, REG_LINES_DROPPED,
                          REG_SHORT_LINES, REG_RECORDS, REG_SCANS, REG_PASS_CYCLES, 7'h15, 7'h7F};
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
            if (!model.irq_known()) fail("bench case: irq follows IRQ_STATUS bit 5, which the model cannot tell here");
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

        // REVISION in the first frame after a reset
        task check_revision_after(input string reset_name);
            logic [15:0] got;
            spi.read(REG_REVISION, got, 0, 0);
            if (got !== REVISION) begin
                fail($sformatf("REVISION reads 0x%04h in the first frame after %s, expected 0x%04h", got, reset_name,
                               REVISION));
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
            write_reg(REG_REVISION, 16'hFFFF);
            write_reg(7'h15, 16'hFFFF);
            write_reg(7'h7F, 16'hFFFF);
            check_registers();

            // REVISION ignores writes of its own bits inverted and of zero
            write_reg(REG_REVISION, ~REVISION);
            check_reg(REG_REVISION);
            write_reg(REG_REVISION, 16'h0000);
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
            fastest_group_case(21);
        endtask

        // With vr of -128 to -125 quarter cells a scan, segment 3 reads at age 5 the word pair 7 and 8, which
        // lies wholly beyond the line and must read as zero. Every cell sends a record, so any word that
        // stands in for the pair changes the scores of the noise.
        task fastest_group_case(input int first_scan);
            scene content;
            if (!group_fits(0, -128)) fail("bench case: the fastest inbound group breaks the group rule");
            set_run(0);
            #2000.0;
            write_reg(REG_GRID_INDEX, 16'd0);
            for (int m = 0; m < LANES; m++) write_reg(REG_GRID_DATA, make_entry(0, -128 + m));
            write_reg(REG_DET_THRESH, 16'd0);
            change_grid_count(LANES);
            content = new(40);
            for (int scan = first_scan; scan < first_scan + 6; scan++) send_scan(content, scan, 2, 0, 1);
            drain();
            check_counters();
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
            scans_without_window(content, 8);
        endtask

        // Two scans end before their window starts, one after two lines and one after its first sample.
        // Whether such a scan clears the slots is not given, so a threshold written after them clears
        // the slots in any case before the next scan.
        task scans_without_window(input scene content, input int first_scan);
            byte unsigned samples[$];
            int cycles;
            int scan;
            scan = first_scan;
            write_reg(REG_WIN_AZ_START, 16'd2);
            for (int i = 0; i < 6; i++) send_scan(content, scan++, 4);
            start_scan_lines();
            video.idle(40);
            filler_samples(1, samples);
            send_line(1, samples);
            video.idle(40);
            write_reg(REG_THRESH_HI, 16'h00D0);
            video.idle(40);
            for (int i = 0; i < 6; i++) send_scan(content, scan++, 4);
            video.idle(8);
            drain();
            check_counters();
            check_pass_cycles(1, cycles);
            empty_scan_outcome(content, scan);
        endtask

        // Whether a scan with no window line clears the slot valid bits is left open. With the slots valid and
        // the engine stopped, the first window line after such a scan is sent and STATUS.slots_valid tells
        // which way the chip went. The model follows that choice, and the records of the next six scans must
        // agree with it.
        task empty_scan_outcome(input scene content, input int first_scan);
            byte unsigned held[$];
            logic [15:0] got;
            int cycles;
            int scan;
            bit cleared;
            scan = first_scan;
            set_run(0);
            #3000.0;
            check_reg(REG_STATUS);
            if (!model.slots_valid()) fail("bench case: the slots are not valid before the scan with no window line");
            start_scan_lines();
            video.idle(40);
            start_scan_lines();
            window_samples(content, scan, 0, 128, held);
            video.send(held, 0);
            video.idle(200);
            read_reg(REG_STATUS, got);
            cleared = !got[1];
            if (cleared) note("a scan with no window line cleared the slot valid bits");
            else note("a scan with no window line kept the slot valid bits");

            // the model clears at any gap in the scans that reach the history, so the gap is closed where the
            // chip kept the bits
            if (!cleared) model.history_seq = model.scan_seq - 1;
            model.feed_line(0, held);
            check_reg(REG_STATUS);
            set_run(1);
            send_lines(content, scan, 1, 3);
            scan++;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, 4);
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

            // Two writes while vid_clk is stopped both reach the ingest once it runs again. The next scan
            // starts 40 vid_clk cycles after the restart, well past both crossings, and uses both values.
            video_clock_stopped = 1;
            #100.0;
            write_reg(REG_THRESH_LO, 16'h7828);
            write_reg(REG_WIN_RG_START, 16'd6);
            check_reg(REG_THRESH_LO);
            check_reg(REG_WIN_RG_START);
            #2000.0;
            if (pins.vid_clk !== 1'b0) fail("bench case: vid_clk did not stop");
            video_clock_stopped = 0;
            video.idle(40);
            for (int i = 0; i < 6; i++) send_scan(content, scan++, lines);
            drain();
            check_counters();
            check_pass_cycles(0, cycles);
            settings_behind_ingest_reset(content, scan);
        endtask

        // With vid_clk stopped, a THRESH_HI write stays in flight and a WIN_RG_START write waits behind it
        // when the ingest reset comes. The reset drops the waiting transfer, so the ingest must take both
        // values from the registers while it is in reset.
        task settings_behind_ingest_reset(input scene content, input int first_scan);
            int cycles;
            int scan;
            scan = first_scan;
            video_clock_stopped = 1;
            #100.0;
            write_reg(REG_THRESH_HI, 16'h00B8);
            write_reg(REG_WIN_RG_START, 16'd2);
            write_reg(REG_CTRL, 16'h0005);
            check_reg(REG_CTRL);
            if (pins.vid_clk !== 1'b0) fail("bench case: vid_clk did not stop");
            video_clock_stopped = 0;
            video.idle(20);
            write_reg(REG_CTRL, 16'h0001);
            video.idle(40);
            for (int i = 0; i < 6; i++) send_scan(content, scan++, 4);
            drain();
            check_counters();
            check_pass_cycles(0, cycles);
            settings_order_sweep(content, scan);
        endtask

        // short window lines of a probe scan whose lines 0 and 1 have 100 samples and line 2 has 135:
        // lines 0 and 1 count only where they are window lines, and line 2 only where it needs 140 samples
        function int probe_short_lines(int az, int rg);
            return (az == 0 ? 2 : 0) + (rg == 12 ? 1 : 0);
        endfunction

        // One trial of the sweep. WIN_AZ_START is written with vid_clk stopped and WIN_RG_START waits behind
        // it, and the probe scan starts a given number of vid_clk cycles after the clock runs again. Its short
        // lines tell which settings it used: 0 the old ones, 1 the first write alone, 2 both writes.
        task settings_order_trial(input int delay, input int parity, output int outcome);
            byte unsigned probe[3][$];
            byte unsigned settle[$];
            logic [15:0] got;
            int old_az;
            int old_rg;
            int new_az;
            int new_rg;
            int rise;
            old_az = parity ? 0 : 2;
            old_rg = parity ? 12 : 2;
            new_az = parity ? 2 : 0;
            new_rg = parity ? 2 : 12;
            if (model.settings_pending || model.active_az != old_az || model.active_rg != old_rg) begin
                fail("bench case: the settings sweep does not start from its old settings");
            end
            check_reg(REG_SHORT_LINES);
            video_clock_stopped = 1;
            #100.0;
            write_reg(REG_WIN_AZ_START, 16'(new_az));
            write_reg(REG_WIN_RG_START, 16'(new_rg));
            if (pins.vid_clk !== 1'b0) fail("bench case: vid_clk did not stop");
            video_clock_stopped = 0;
            video.idle(delay);

            // probe scan, and the next scan start to end its line 2
            filler_samples(100, probe[0]);
            filler_samples(100, probe[1]);
            filler_samples(135, probe[2]);
            foreach (probe[line]) video.send(probe[line], line == 0);
            filler_samples(1, settle);
            video.send(settle, 1);
            video.idle(40);
            read_reg(REG_SHORT_LINES, got);
            rise = int'(got) - model.short_lines;
            if (rise == probe_short_lines(old_az, old_rg)) outcome = 0;
            else if (rise == probe_short_lines(new_az, old_rg)) outcome = 1;
            else if (rise == probe_short_lines(new_az, new_rg)) outcome = 2;
            else if (rise == probe_short_lines(old_az, new_rg)) begin
                fail($sformatf("a scan started %0d vid_clk cycles after the restart used WIN_RG_START of the %s",
                               delay, "second settings write without WIN_AZ_START of the first"));
            end else begin
                fail($sformatf("SHORT_LINES rose by %0d in a scan that started %0d vid_clk cycles after the restart",
                               rise, delay));
            end
            if (verbose) begin
                note($sformatf("settings trial: scan start after %0d vid_clk cycles, outcome %0d", delay, outcome));
            end

            // the model takes the probe with the settings that the chip used
            if (outcome == 0) model.settings_pending = 0;
            if (outcome == 1) model.win_rg_start = 16'(old_rg);
            foreach (probe[line]) model.feed_line(line == 0, probe[line]);
            model.win_rg_start = 16'(new_rg);
            if (outcome != 2) model.settings_pending = 1;
            model.feed_line(1, settle);
            check_reg(REG_SHORT_LINES);

            // rest of the settling scan, with a window line in any case
            upcoming_settings();
            for (int line = 1; line < scan_az; line++) begin
                byte unsigned samples[$];
                filler_samples(2, samples);
                send_line(0, samples);
            end
            for (int line = (scan_az == 0) ? 1 : 0; line < 2; line++) begin
                byte unsigned samples[$];
                filler_samples(scan_rg + 128, samples);
                send_line(0, samples);
            end
        endtask

        // The interface bounds how long a settings write takes to reach the ingest, but not one that waits behind
        // another, so a scan that starts soon after vid_clk runs again may use the old settings, the first
        // write alone or both. The sweep moves the scan start until each has been seen, and the scan must
        // never use the second write without the first.
        task settings_order_sweep(input scene content, input int first_scan);
            int delays [12];
            int seen [3];
            int trials;
            int outcome;
            int cycles;
            int scan;
            delays = '{0, 8, 3, 1, 5, 12, 2, 4, 6, 7, 9, 10};
            seen = '{0, 0, 0};
            trials = 0;
            set_run(0);
            #3000.0;
            while (trials < 12 && (trials < 4 || seen[0] == 0 || seen[1] == 0 || seen[2] == 0)) begin
                settings_order_trial(delays[trials], trials % 2, outcome);
                seen[outcome]++;
                trials++;
            end
            note($sformatf("%0d settings trials: the old settings in %0d, the first write alone in %0d, both in %0d",
                           trials, seen[0], seen[1], seen[2]));
            if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) fail("bench case: the settings trials missed an outcome");

            // records return with the last settings
            set_run(1);
            scan = first_scan;
            for (int i = 0; i < 6; i++) send_scan(content, scan++, 4);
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
            still_targets(content, workload_entries, 8, 5, 2, 35);
            still_targets(content, workload_entries, 9, 0, 2, 60);
            still_targets(content, workload_entries, 10, 20, 2, 75);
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
            for (int scan = 8; scan < 13; scan++) send_scan(content, scan, 11);
            drain();
            model.busy_known = 1;
            read_reg(REG_LINES_DROPPED, dropped);
            note($sformatf("%0d lines dropped", dropped));
            if (dropped < 16'd4) fail($sformatf("LINES_DROPPED reads %0d after a whole scan was dropped", dropped));
            write_reg(REG_LINES_DROPPED, 16'h0000);
            model.drops_known = 1;
            check_counters();
            check_pass_cycles(0, cycles);
            dropped_short_lines(content, 13);
        endtask

        // While the pass of the dense line 2 is held before its third segment, word 2 of line 3 cannot
        // leave the ingest, so lines 3 to 6 fill its four lines and lines 7 to 10 are dropped at their
        // start. Three of them are short, and line 10 is ended by the next scan start.
        task dropped_short_lines(input scene content, input int scan);
            int cycles;
            sink.skip_budget = 0;
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_DROPPED));
            check_irq_pin();
            start_scan_lines();
            send_lines(content, scan, 0, 1);
            stall_on_dense_line(content, scan, 2);
            send_lines(content, scan, 3, 6);
            model.force_drop_lines = 4;
            send_cells(content, scan, 7, 128);
            send_cells(content, scan, 8, 50);
            send_cells(content, scan, 9, 1);
            send_cells(content, scan, 10, 100);
            if (model.force_drop_lines != 0) fail("bench case: fewer window lines than drops");
            check_reg(REG_STATUS);
            end_stall();

            // the dropped lines read as zeros at ages 1 and 2
            start_scan_lines();
            send_lines(content, scan + 1, 0, 2);
            send_cells(content, scan + 1, 3, 90);
            send_lines(content, scan + 1, 4, 10);
            send_scan(content, scan + 2, 11);
            video.idle(8);
            drain();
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
                    check_revision_after("the engine reset");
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
            reset_over_video();
        endtask

        // engine reset held over video, then over a scan start
        task reset_over_video();
            scene content;
            scene still;
            int cycles;
            int fill_gap;
            int still_cell;
            int records_before;
            bit release_armed;
            logic [15:0] dropped;
            logic [15:0] irq_status;
            base_setup(9, 32);
            content = new(3);
            random_targets(content, workload_entries, 8, 5, 5, 4);
            sink.ready_mode = READY_ALWAYS;

            // the zero fill of 252 missing lines takes 504 clk cycles, under 200 vid_clk cycles
            fill_gap = 200;
            records_before = sink.records;
            for (int scan = 0; scan < 6; scan++) send_scan(content, scan, 4, fill_gap);
            drain();
            if (sink.records == records_before) fail("bench case: the scans before the engine reset gave no records");
            check_counters();

            // ten window lines while the reset is held
            write_reg(REG_LINES_DROPPED, 16'h0000);
            write_reg(REG_IRQ_STATUS, 16'h003F);
            write_reg(REG_CTRL, 16'h0003);
            repeat (200) @(posedge pins.clk);
            send_scan(content, 6, 10);
            repeat (2000) @(posedge pins.clk);
            read_reg(REG_LINES_DROPPED, dropped);
            if (dropped != 16'h0000) begin
                fail($sformatf("LINES_DROPPED reads %0d after ten window lines with the engine reset held, expected 0",
                               dropped));
            end
            read_reg(REG_IRQ_STATUS, irq_status);
            if (irq_status[IRQ_DROPPED]) begin
                fail($sformatf("IRQ_STATUS reads 0x%04h after ten window lines with the engine reset held, %s",
                               irq_status, "where bit 0 (dropped) must be clear"));
            end
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_STATUS);
            check_reg(REG_SCANS);
            check_reg(REG_SHORT_LINES);

            // reset held over a scan start and ended in its fifth window line
            if (workload_entries[0] != 16'h0000) fail("bench case: hypothesis 0 is not the still one");
            still = new(3);
            still_cell = 50;
            still.add(0, workload_entries[0], 4, still_cell, 0);
            write_reg(REG_DET_THRESH, 16'd15);
            start_scan_lines();
            release_armed = 0;
            fork
                begin
                    send_lines(still, 7, 0, 3);
                    release_armed = 1;
                    send_lines(still, 7, 4, 7);
                end
                begin
                    longint start;
                    wait (release_armed);
                    start = video.samples;
                    wait_samples(20);
                    write_reg(REG_CTRL, 16'h0001);
                    note($sformatf("engine reset ended %0d samples into window line 4", video.samples - start));
                    check_revision_after("the engine reset held over a scan start");
                end
            join
            video.idle(fill_gap);

            // records return in the sixth whole scan, numbered 5
            for (int scan = 8; scan < 13; scan++) send_scan(still, scan, 6, fill_gap);
            drain();
            start_scan_lines();
            for (int line = 0; line < 6; line++) begin
                byte unsigned samples[$];
                window_samples(still, 13, line, 128, samples);
                model.feed_line(line == 0, samples);
                if (line == 4) check_still_record(still_cell);
                video.send(samples, line == 0);
            end
            video.idle(fill_gap);
            drain();
            check_registers();
            check_counters();
            check_pass_cycles(0, cycles);
        endtask

        // the model's record for the still target of the sixth scan
        function void check_still_record(int range_cell);
            bit found;
            found = 0;
            foreach (model.expected[i]) begin
                logic [31:0] word;
                word = model.expected[i].word;
                if (model.expected[i].line_tag != model.line_tag || int'(word[23:17]) != range_cell) continue;
                found = 1;
                if (word != pack_record(4, range_cell, 0, MAX_SCORE, 5)) begin
                    fail($sformatf("bench case: the still target gives %s in the sixth scan after the engine reset",
                                   record_text(word)));
                end
            end
            if (!found) fail("bench case: the still target gives no record in the sixth scan after the engine reset");
        endfunction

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

                    // a write to another register keeps the reset held
                    write_reg(REG_IRQ_ENABLE, 16'h0000);
                    check_reg(REG_CTRL);
                end
            join

            // scan start in every cycle around the release
            fork
                begin
                    write_reg(REG_CTRL, 16'h0001);
                    check_revision_after("the ingest reset");
                end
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
            fork
                check_revision_after("the detection reset");
                begin
                    repeat (4) @(posedge det_clk_pin);
                    sink.relax = 0;
                end
            join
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

            // REVISION in the first frame after rst_n
            pins.rst_n = 1'b0;
            sink.relax = 1;
            sink.drop_partial = 1;
            model.chip_reset();
            #200.0;
            pins.rst_n = 1'b1;
            #100.0;
            check_revision_after("rst_n");
            sink.relax = 0;
            sink.drop_partial = 1;
            check_registers();
        endtask

        // irq against the record bit, sampled mid-cycle so that a change at a clk edge has settled
        task watch_irq();
            bit previous;
            previous = 0;
            forever begin
                realtime clock_edge;
                bit level;
                @(posedge pins.clk);
                clock_edge = $realtime;
                #(clk_period_ns / 2.0);
                level = irq_pin === 1'b1;
                irq_edges.push_back(clock_edge);
                irq_levels.push_back(level);
                if (irq_edges.size() > 4096) begin
                    void'(irq_edges.pop_front());
                    void'(irq_levels.pop_front());
                end
                if (record_watch) judge_irq(clock_edge, level, previous);
                previous = level;
            end
        endtask

        function void arm_record_watch();
            record_watch = 1;
            next_take = sink.record_times.size();
        endfunction

        // det_clk rises in the time step of a clk edge, so the first clk edge after a take is one period later
        function realtime record_set_edge(realtime take);
            return take + clk_period_ns;
        endfunction

        // Every second beat must show on irq two clk cycles after the det_clk edge that took it, irq may rise
        // only then, and it may fall only after a write that clears bit 4.
        function void judge_irq(realtime clock_edge, bit level, bit previous);
            bit matched;
            real tolerance;
            realtime due;
            tolerance = 0.1;
            matched = 0;
            while (next_take < sink.record_times.size()) begin
                due = record_set_edge(sink.record_times[next_take]) + clk_period_ns;
                if (due > clock_edge + tolerance) break;
                if (due < clock_edge - tolerance) fail("bench case: a record was not judged on irq");
                if (!level) begin
                    fail($sformatf("irq is 0 two clk cycles after the second beat of record %0d, where bit 4 is set%s",
                                   next_take + 1, trial_context));
                end
                matched = 1;
                record_sets++;
                next_take++;
            end
            if (level && !previous && !matched) begin
                fail($sformatf("irq rose with no second beat taken two clk cycles before it%s", trial_context));
            end
            if (!level && previous) begin
                if (!clearing || spi.last_rise_bit != 23
                    || clock_edge - spi.last_rise > 6.0 * clk_period_ns + tolerance) begin
                    fail("irq fell with no write clearing bit 4");
                end
            end
        endfunction

        function bit irq_seen(realtime from, realtime to, bit level);
            foreach (irq_edges[i]) begin
                if (irq_edges[i] >= from && irq_edges[i] <= to && irq_levels[i] == level) return 1;
            end
            return 0;
        endfunction

        // sets of bit 4, as clk edges, that fall between two times
        function bit set_between(realtime from, realtime to);
            foreach (sink.record_times[i]) begin
                realtime set_edge;
                set_edge = record_set_edge(sink.record_times[i]);
                if (set_edge > from - 0.1 && set_edge < to + 0.1) return 1;
            end
            return 0;
        endfunction

        // A write reaches the register within 4 clk cycles of its last data bit and irq follows a cycle
        // later; one more cycle is allowed. With no record set in that window irq must then read 0.
        task clear_record_bit();
            realtime last_bit;
            clearing = 1;
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_RECORD));
            clearing = 0;
            last_bit = spi.last_rise;
            if (!record_watch) return;
            if (set_between(last_bit, last_bit + 5.0 * clk_period_ns)) return;
            clears_checked++;
            if (!irq_seen(last_bit + 0.1, last_bit + 6.0 * clk_period_ns + 0.1, 0)) begin
                fail("irq stayed 1 after a write that cleared bit 4 with no record near it");
            end
        endtask

        // bit 4 read at one clk cycle of the turnaround byte, and irq a cycle after
        task read_record_bit(output bit value);
            logic [15:0] got;
            read_reg(REG_IRQ_STATUS, got);
            value = got[IRQ_RECORD];
            if (!irq_seen(spi.turnaround_start, spi.turnaround_end + 2.0 * clk_period_ns, value)) begin
                fail($sformatf("IRQ_STATUS bit 4 reads %0d, which irq never showed in the turnaround byte", value));
            end
        endtask

        task learn_record_bit();
            bit value;
            read_record_bit(value);
            model.irq_status[IRQ_RECORD] = value;
            model.record_known = 1;
        endtask

        // a host that clears bit 4 and reads it and RECORDS while records leave
        task service_records();
            while (!service_done) begin
                bit value;
                logic [15:0] got;
                int low;
                int high;
                clear_record_bit();
                read_record_bit(value);
                read_reg(REG_RECORDS, got);
                low = sink.records_at(spi.turnaround_start - 4.0 * clk_period_ns) - record_base;
                high = sink.records_at(spi.turnaround_end) - record_base;
                if (int'(got) < low % 65536 || int'(got) > high % 65536) begin
                    fail($sformatf("RECORDS read 0x%04h while it went from %0d to %0d in the turnaround byte", got, low,
                                   high));
                end
                service_rounds++;
                #(real'(rng.range(100, 400)));
            end
        endtask

        // beats let through by the host, the first beat alone or whole records
        task take_beats(input int beats);
            sink.beat_allowance = beats;
            while (sink.beat_allowance > 0) @(posedge det_clk_pin);
            repeat (16) @(posedge pins.clk);
        endtask

        // The second beat of a waiting record is taken near the clearing write's landing, aimed by the landing
        // last seen plus an offset in clk cycles. A record set in the landing cycle shows as irq that never
        // falls.
        task same_cycle_trial(input int offset);
            realtime write_edge;
            realtime aim;
            realtime take;
            realtime fall;
            realtime set_edge;
            bit value;
            int taken;
            take_beats(2);
            take_beats(1);
            taken = sink.record_times.size();
            fork
                clear_record_bit();
                begin
                    while (spi.current_bit < 21) @(posedge det_clk_pin);
                    write_edge = spi.last_rise + real'(23 - spi.last_rise_bit) * 2.0 * spi_host::HALF_PERIOD;
                    aim = write_edge + landing + real'(offset) * clk_period_ns - clk_period_ns;
                    while ($realtime + 3.0 * clk_period_ns < aim) @(posedge det_clk_pin);
                    sink.beat_allowance = 1;
                    while (sink.beat_allowance > 0) @(posedge det_clk_pin);
                end
            join
            repeat (16) @(posedge pins.clk);
            if (sink.record_times.size() != taken + 1) fail("bench case: the trial's second beat was not taken");
            take = sink.record_times[taken];
            set_edge = record_set_edge(take);
            fall = -1.0;
            foreach (irq_edges[i]) begin
                if (irq_edges[i] > write_edge && irq_edges[i] <= write_edge + 6.0 * clk_period_ns + 0.1
                    && !irq_levels[i]) begin
                    fall = irq_edges[i];
                    break;
                end
            end
            if (fall < 0.0) begin
                same_cycle++;
            end else begin
                landing = fall - clk_period_ns - write_edge;
                if (set_edge < fall - clk_period_ns - 0.1) set_before++;
                else set_after++;
            end
            read_record_bit(value);
            if (value !== irq_pin) fail($sformatf("IRQ_STATUS bit 4 reads %0d while irq is %b", value, irq_pin));
            if (value != (fall < 0.0 || set_edge > fall - clk_period_ns)) begin
                fail($sformatf("IRQ_STATUS bit 4 reads %0d after a record set %0.1f clk cycles from the clear", value,
                               (set_edge - (fall - clk_period_ns)) / clk_period_ns));
            end

            // A take no later than one cycle after the last data bit must be cleared. In the present RTL that
            // take sets the bit one cycle before the write lands, where a lost write would pass as the same cycle.
            if (take <= write_edge + clk_period_ns && value) begin
                fail($sformatf("IRQ_STATUS bit 4 reads 1 after a second beat taken %0.1f clk cycles after a clear",
                               (take - write_edge) / clk_period_ns));
            end
            if (take > write_edge + 3.0 * clk_period_ns && !value) begin
                fail($sformatf("IRQ_STATUS bit 4 reads 0 after a second beat taken %0.1f clk cycles after a clear",
                               (take - write_edge) / clk_period_ns));
            end
            if (take > write_edge && take <= write_edge + clk_period_ns) latest_clears++;
            model.irq_status[IRQ_RECORD] = value;
        endtask

        task detection_reset_mid_record();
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
        endtask

        // clk edge that follows a time, from the edges that watch_irq keeps
        function realtime clock_edge_after(realtime when);
            realtime found;
            found = -1.0;
            for (int i = irq_edges.size() - 1; i >= 0 && irq_edges[i] > when; i--) found = irq_edges[i];
            if (found < 0.0) fail("bench case: no clk edge kept after the write's last data bit");
            return found;
        endfunction

        // A write that clears RECORDS meets the take of a second beat. The landing is aimed as for bit 4 and
        // told afterwards from RECORDS, which reads 0 when the count came at or before the landing.
        task records_clear_trial(input scene content, input int offset);
            realtime write_edge;
            realtime aim;
            realtime take;
            realtime delay;
            logic [15:0] got;
            bit value;
            int taken;
            refill_records(content);
            take_beats(2);
            clear_record_bit();
            take_beats(1);
            taken = sink.record_times.size();
            trial_context = " in a RECORDS clear trial";
            fork
                spi.write(REG_RECORDS, 16'h0000);
                begin
                    while (spi.current_bit < 21) @(posedge det_clk_pin);
                    write_edge = spi.last_rise + real'(23 - spi.last_rise_bit) * 2.0 * spi_host::HALF_PERIOD;
                    aim = write_edge + landing + real'(offset) * clk_period_ns - clk_period_ns;
                    while ($realtime + 3.0 * clk_period_ns < aim) @(posedge det_clk_pin);
                    sink.beat_allowance = 1;
                    while (sink.beat_allowance > 0) @(posedge det_clk_pin);
                end
            join
            repeat (16) @(posedge pins.clk);
            trial_context = "";
            if (sink.record_times.size() != taken + 1) fail("bench case: the trial's second beat was not taken");
            take = sink.record_times[taken];
            delay = (take - write_edge) / clk_period_ns;

            // the count either survives the clear or is lost with it, and the bit is set in both cases
            read_reg(REG_RECORDS, got);
            if (got > 16'd1) begin
                fail($sformatf("RECORDS reads %0d after a clear and one record taken %0.1f clk cycles after it", got,
                               delay));
            end
            if (take <= write_edge && got != 16'd0) begin
                fail($sformatf("RECORDS reads %0d after a record taken %0.1f clk cycles before the %s", got, -delay,
                               "clear's last data bit"));
            end
            if (take > write_edge + 3.0 * clk_period_ns && got != 16'd1) begin
                fail($sformatf("RECORDS reads %0d after a record taken %0.1f clk cycles after the %s", got, delay,
                               "clear's last data bit"));
            end
            read_record_bit(value);
            if (!value) begin
                fail($sformatf("IRQ_STATUS bit 4 reads 0 after a second beat taken %0.1f clk cycles after a %s",
                               delay, "RECORDS clear"));
            end
            model.records_taken = int'(got);
            if (verbose) note($sformatf("RECORDS clear trial: take at %0.1f clk cycles, RECORDS %0d", delay, got));
            clear_counts.push_back(int'(got));
            clear_edges.push_back(int'($floor((take + clk_period_ns - clock_edge_after(write_edge)) / clk_period_ns
                                              + 0.5)));
        endtask

        // The clear lands a fixed number of clk edges after the first edge that follows its last data bit in
        // a zero-delay simulation. The counts bracket that number: a count at or before the landing reads 0.
        function void clear_landing(output int low, output int high);
            low = -100;
            high = 100;
            foreach (clear_counts[i]) begin
                if (clear_counts[i] == 0 && clear_edges[i] > low) low = clear_edges[i];
                if (clear_counts[i] == 1 && clear_edges[i] - 1 < high) high = clear_edges[i] - 1;
            end
        endfunction

        function int clears_at(int landing_edge, int first, int last);
            int count;
            count = 0;
            foreach (clear_edges[i]) begin
                if (clear_edges[i] - landing_edge >= first && clear_edges[i] - landing_edge <= last) count++;
            end
            return count;
        endfunction

        task records_clear_sweep(input scene content);
            int offsets [8];
            int trials;
            int low;
            int high;
            int same;
            int near_take;
            offsets = '{0, -3, 1, 3, 0, -1, 2, -2};
            trials = 0;
            same = 0;
            forever begin
                records_clear_trial(content, offsets[trials % 8]);
                trials++;
                clear_landing(low, high);
                if (low > high) begin
                    fail($sformatf("bench case: RECORDS clears landed %0d and %0d clk edges after their last data bit",
                                   high, low));
                end
                if (low == high) same = clears_at(low, 0, 0);
                if (trials >= 12 && low == high && same >= 3) break;
                if (trials >= 40) break;
            end
            if (low != high) fail("bench case: the RECORDS clears did not show at which clk edge they land");
            near_take = clears_at(low, 0, 2);
            note($sformatf("%0d RECORDS clears landing at clk edge %0d after the last data bit: %0d %s, %0d %s, %0d %s",
                           trials, low, same, "at the set edge", clears_at(low, 1, 100), "before it",
                           clears_at(low, -100, -1), "after it"));
            note($sformatf("%0d RECORDS clears landed within a clk cycle of the take", near_take));
            if (same == 0 || near_take == 0) fail("bench case: no RECORDS clear landed at the set edge of bit 4");
            clear_landing_edge = low;
            if (clears_at(low, -100, -1) == 0 || clears_at(low, 1, 100) == 0) begin
                fail("bench case: the RECORDS clears missed one side of the set edge");
            end
        endtask

        // every cell crosses, so the port always has a record once the queue is refilled
        task refill_records(input scene content);
            if (model.expected.size() >= 24) return;
            sink.ready_mode = READY_ALWAYS;
            drain();
            sink.ready_mode = READY_COUNT;
            sink.beat_allowance = 0;
            send_scan(content, refill_scan, 2);
            refill_scan++;
        endtask

        task wait_for_record();
            int edges;
            edges = 0;
            while (det_valid_pin !== 1'b1) begin
                @(posedge det_clk_pin);
                edges++;
                if (edges > 4000) fail("bench case: no record reached the detection port");
            end
        endtask

        // The CTRL write of the detection reset against a record's two beats, which the host takes in two
        // det_clk cycles from an aimed time. The sink shows how many beats were taken before det_valid fell.
        task detection_reset_trial(input scene content, input int offset, input int gap, output int phase,
                                   output bit after_landing, output bit second_shown);
            realtime write_edge;
            realtime aim;
            realtime fall;
            realtime second_take;
            realtime landing_edge;
            logic [15:0] got;
            bit value;
            int beats_before;
            int beats;
            refill_records(content);
            wait_for_record();
            clear_record_bit();
            beats_before = sink.beat_times.size();
            trial_context = " in a detection reset trial";
            fork
                spi.write(REG_CTRL, 16'h0009);
                begin
                    while (spi.current_bit < 21) @(posedge det_clk_pin);
                    write_edge = spi.last_rise + real'(23 - spi.last_rise_bit) * 2.0 * spi_host::HALF_PERIOD;
                    fork
                        begin
                            aim = write_edge + landing + real'(offset) * clk_period_ns;
                            while ($realtime + 3.0 * clk_period_ns < aim) @(posedge det_clk_pin);
                            sink.beat_allowance = 1;
                            do begin
                                @(posedge det_clk_pin);
                                #1.0;
                            end while (sink.beat_allowance > 0 && det_valid_pin === 1'b1);
                            if (sink.beat_allowance == 0) begin
                                repeat (gap) @(posedge det_clk_pin);
                                sink.beat_allowance = 1;
                            end
                        end
                        begin
                            if (write_edge > $realtime) #(write_edge - $realtime + 0.001);
                            sink.relax = 1;
                            @(posedge det_clk_pin);
                            while (det_valid_pin === 1'b1) begin
                                if ($realtime > write_edge + 5.0 * clk_period_ns + 0.1) begin
                                    fail($sformatf("det_valid is 1 %0.1f clk cycles after the last data bit %s",
                                                   ($realtime - write_edge) / clk_period_ns,
                                                   "of the detection reset"));
                                end
                                @(posedge det_clk_pin);
                            end
                            fall = $realtime;
                        end
                    join
                end
            join
            sink.expect_idle = 1;
            sink.beat_allowance = 0;
            beats = sink.beat_times.size() - beats_before;
            model.write_register(REG_CTRL, 16'h0009);
            sink.drop_partial = 1;
            model.mark_outstanding_optional();

            // resets with no record taken between them each lose a queue
            sink.skip_budget = sink.harden_on_match ? sink.skip_budget + 9 : 9;
            sink.harden_on_match = 1;
            repeat (6) @(posedge det_clk_pin);
            sink.expect_idle = 0;
            write_reg(REG_CTRL, 16'h0001);
            repeat (4) @(posedge det_clk_pin);
            sink.relax = 0;
            trial_context = "";

            // a whole record counts and sets bit 4, a half record or none sets nothing
            if (beats > 2) fail($sformatf("bench case: %0d beats taken in a detection reset trial", beats));
            read_record_bit(value);
            if (value != (beats == 2)) begin
                fail($sformatf("IRQ_STATUS bit 4 reads %0d after a detection reset that let %0d %s", value, beats,
                               "of a record's beats through"));
            end
            read_reg(REG_RECORDS, got);
            if (got != 16'(model.records_taken)) begin
                fail($sformatf("RECORDS reads %0d, expected %0d, after a detection reset that let %0d %s", got,
                               16'(model.records_taken), beats, "of a record's beats through"));
            end
            check_irq_pin();
            if (verbose) begin
                note($sformatf("detection reset trial: %0d beats, det_valid seen low at %0.1f clk cycles", beats,
                               (fall - write_edge) / clk_period_ns));
            end
            phase = beats;
            after_landing = 0;
            second_shown = beats == 1 && fall > sink.beat_times[beats_before] + 2.0 * clk_period_ns + 0.1;
            if (beats == 2) begin
                second_take = sink.beat_times[beats_before + 1];
                if (fall - second_take > 4.0 * clk_period_ns + 0.1) phase = 3;
                landing_edge = clock_edge_after(write_edge) + real'(clear_landing_edge) * clk_period_ns;
                after_landing = second_take > landing_edge - 0.1;
            end
        endtask

        task detection_reset_sweep(input scene content);
            int offsets [8];
            int trials;
            int reset_classes [4];
            int takes_after_landing;
            int seconds_shown;
            offsets = '{-4, 0, -2, 2, -3, 1, -1, 3};
            trials = 0;
            reset_classes = '{0, 0, 0, 0};
            takes_after_landing = 0;
            seconds_shown = 0;
            while (trials < 40 && (trials < 16 || reset_classes[0] < 3 || reset_classes[1] < 3
                                   || reset_classes[2] < 3 || seconds_shown == 0)) begin
                int phase;
                bit after_landing;
                bit second_shown;
                detection_reset_trial(content, offsets[trials % 8], trials % 3, phase, after_landing, second_shown);
                reset_classes[phase]++;
                if (after_landing) takes_after_landing++;
                if (second_shown) seconds_shown++;
                trials++;
            end
            note($sformatf("%0d detection resets: %0d before the first beat, %0d %s (%0d %s), %0d %s, %0d later",
                           trials, reset_classes[0], reset_classes[1], "between the beats", seconds_shown,
                           "with the second beat shown", reset_classes[2], "just after the second",
                           reset_classes[3]));
            note($sformatf("second beats taken at or after the clk edge at which a RECORDS clear lands: %0d",
                           takes_after_landing));
            if (reset_classes[0] == 0 || reset_classes[1] == 0 || reset_classes[2] == 0 || seconds_shown == 0) begin
                fail("bench case: the detection resets missed a phase of the record");
            end
        endtask

        task test_irq_record();
            scene content;
            int lines;
            int cycles;
            int offsets [8];
            int trials;
            logic [15:0] got;
            lines = 16;
            time_limit = 3.0e6;
            base_setup(12, 32);
            content = new(3);
            random_targets(content, workload_entries, 30, 5, 8, lines);
            sink.ready_mode = READY_ALWAYS;
            fork
                watch_irq();
            join_none

            // records with no enable, irq stays 0
            for (int scan = 0; scan < 6; scan++) send_scan(content, scan, lines);
            video.idle(8);
            drain();
            if (sink.records == 0) fail("bench case: no record before the enable");
            check_counters();

            // other bits cleared and enabled alone
            write_reg(REG_IRQ_STATUS, 16'h000F);
            check_reg(REG_IRQ_STATUS);
            irq_must_be_low = 0;
            write_reg(REG_IRQ_ENABLE, 16'h000F);
            check_irq_pin();
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_RECORD));
            check_irq_pin();
            clear_record_bit();
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();
            write_reg(REG_RECORDS, 16'h0000);
            record_base = sink.records;

            // workload with a host clearing bit 4 at random phase
            arm_record_watch();
            model.record_known = 0;
            service_done = 0;
            fork
                service_records();
                begin
                    for (int scan = 6; scan < 9; scan++) send_scan(content, scan, lines);
                    video.idle(8);
                    service_done = 1;
                end
            join
            drain();
            learn_record_bit();
            check_counters();
            check_pass_cycles(1, cycles);
            read_reg(REG_RECORDS, got);
            note($sformatf("%0d records, %0d sets seen on irq, RECORDS %0d, %0d service rounds, %0d clears judged",
                           model.records_taken, record_sets, got, service_rounds, clears_checked));
            if (record_sets != model.records_taken || int'(got) != record_sets) begin
                fail($sformatf("RECORDS reads %0d after %0d sets of bit 4 were seen on irq", got, record_sets));
            end
            if (record_sets == 0 || clears_checked == 0) fail("bench case: the workload judged no set or no clear");

            // the port held, with every cell sending a record
            write_reg(REG_DET_THRESH, 16'd0);
            sink.ready_mode = READY_COUNT;
            sink.beat_allowance = 0;
            send_scan(content, 9, 2);

            // first beat alone, then the second
            clear_record_bit();
            check_reg(REG_IRQ_STATUS);
            take_beats(1);
            repeat (40) @(posedge pins.clk);
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_RECORDS);
            take_beats(1);
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_RECORDS);
            check_irq_pin();

            // clear alone
            clear_record_bit();
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();

            // second beats around the clearing write's landing
            landing = 3.0 * clk_period_ns;
            offsets = '{0, -3, 0, 3, 0, -1, 0, 1};
            trials = 0;
            while (trials < 40
                   && (trials < 8 || set_before == 0 || same_cycle < 2 || set_after == 0 || latest_clears == 0)) begin
                same_cycle_trial(offsets[trials % 8]);
                trials++;
            end
            note($sformatf("%0d trials: %0d set before the landing, %0d in its cycle, %0d after it, %0d %s", trials,
                           set_before, same_cycle, set_after, latest_clears,
                           "taken within a cycle of the last data bit"));
            if (same_cycle == 0) fail("bench case: no second beat met a clearing write in its cycle");
            if (set_before == 0 || set_after == 0) fail("bench case: the trials missed one side of the landing");
            if (latest_clears == 0) fail("bench case: no second beat was taken in the cycle after the last data bit");
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_RECORDS);

            // RECORDS cleared against the take that sets bit 4
            records_clear_sweep(content);
            check_reg(REG_RECORDS);

            // detection reset swept over a record's two beats
            detection_reset_sweep(content);
            check_reg(REG_RECORDS);

            // detection reset after a first beat, with bit 4 set and then clear
            refill_records(content);
            wait_for_record();
            take_beats(2);
            take_beats(1);
            detection_reset_mid_record();
            check_reg(REG_IRQ_STATUS);
            take_beats(2);
            clear_record_bit();
            check_reg(REG_IRQ_STATUS);
            take_beats(1);
            detection_reset_mid_record();
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_RECORDS);
            check_irq_pin();
            take_beats(2);
            sink.skip_budget = 0;
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_RECORDS);
            note($sformatf("%0d records lost to the detection resets", sink.skipped));
            refill_records(content);
            wait_for_record();
            #4000.0;
            if (model.expected.size() <= QUEUE_RECORDS + 2) fail("bench case: too few records wait before rst_n");
            read_reg(REG_IRQ_STATUS, got);
            if (!got[IRQ_QUEUE_FULL]) begin
                fail($sformatf("IRQ_STATUS bit 5 reads 0 with the port held and %0d records waiting",
                               model.expected.size()));
            end

            // rst_n after a first beat, while the engine waits on the full queue
            take_beats(1);
            record_watch = 0;
            pins.rst_n = 1'b0;
            sink.relax = 1;
            sink.drop_partial = 1;
            model.chip_reset();
            #20.0;
            if (det_valid_pin !== 1'b0 || irq_pin !== 1'b0) fail("det_valid or irq is set during reset");
            #180.0;
            pins.rst_n = 1'b1;
            #100.0;
            spi.write(REG_IRQ_ENABLE, 16'((1 << IRQ_RECORD) | (1 << IRQ_QUEUE_FULL)), 0);
            model.write_register(REG_IRQ_ENABLE, 16'((1 << IRQ_RECORD) | (1 << IRQ_QUEUE_FULL)));
            sink.relax = 0;
            sink.drop_partial = 1;
            check_reg(REG_IRQ_ENABLE);
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();
            drain();
            check_registers();
            queue_full_cases();
        endtask

        // queue full (bit 5)
        function void know_queue_full(bit value);
            model.irq_status[IRQ_QUEUE_FULL] = value;
            model.queue_full_known = 1;
        endfunction

        function int irq_sample(realtime clock_edge);
            foreach (irq_edges[i]) begin
                if (irq_edges[i] > clock_edge - 0.1 && irq_edges[i] < clock_edge + 0.1) return int'(irq_levels[i]);
            end
            return -1;
        endfunction

        // the last write lands at the clk edge learned from the RECORDS clears
        function realtime write_landing();
            return clock_edge_after(spi.last_rise) + real'(clear_landing_edge) * clk_period_ns;
        endfunction

        // irq follows the write one cycle after it lands and holds for 16 cycles
        task check_irq_turn(input string write_name, input bit old_level, input bit new_level);
            realtime landing_edge;
            landing_edge = write_landing();
            while (irq_edges[irq_edges.size() - 1] < landing_edge + 17.0 * clk_period_ns) @(posedge pins.clk);
            if (irq_sample(landing_edge) != int'(old_level)) begin
                fail($sformatf("irq is %0d in the clk cycle that %s lands, expected %0d", irq_sample(landing_edge),
                               write_name, old_level));
            end
            if (irq_seen(landing_edge + clk_period_ns - 0.1, landing_edge + 17.0 * clk_period_ns, !new_level)) begin
                fail($sformatf("irq is not %0d in every one of the 16 clk cycles after the one that %s lands",
                               new_level, write_name));
            end
        endtask

        task wait_irq_rise(input string situation, input realtime start);
            while (irq_pin !== 1'b1) begin
                if ($realtime > start + 20000.0) fail($sformatf("irq did not rise %s", situation));
                @(posedge pins.clk);
            end
            #(clk_period_ns);
            know_queue_full(1);
            foreach (irq_edges[i]) begin
                if (irq_edges[i] > start && irq_levels[i]) begin
                    rise_delays.push_back(irq_edges[i] - start);
                    break;
                end
            end
        endtask

        // A write of 1 to bit 5 that lands while the reduction offers a record to the full queue leaves it set.
        task clear_during_wait();
            realtime start;
            start = $realtime;
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
            know_queue_full(1);
            repeat (8) @(posedge pins.clk);
            if (irq_seen(start, $realtime, 0)) begin
                fail($sformatf("irq fell after a write of 1 to IRQ_STATUS bit 5 that landed while the engine %s",
                               "waited on the full queue"));
            end
            check_reg(REG_IRQ_STATUS);
        endtask

        // A reset of CTRL leaves bit 5 as it is, and once the reset has landed no edge sets it. Software of
        // release 1.4 clears its own bits first, which must leave bit 5 set.
        task clear_during_reset(input string reset_name);
            realtime start;
            start = $realtime;
            write_reg(REG_IRQ_STATUS, 16'h001F);
            repeat (8) @(posedge pins.clk);
            if (irq_seen(start, $realtime, 0)) begin
                fail($sformatf("irq fell after a write of 0x001F to IRQ_STATUS during the %s, which leaves bit 5",
                               reset_name));
            end
            check_reg(REG_IRQ_STATUS);
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
            know_queue_full(0);
            check_irq_turn($sformatf("a clear of bit 5 during the %s", reset_name), 1, 0);
            reset_cleared = $realtime;
            #3000.0;
            check_reg(REG_IRQ_STATUS);
        endtask

        // irq stays 0 until the write that ends the reset has landed
        task end_reset(input string reset_name);
            write_reg(REG_CTRL, 16'h0001);
            reset_ended = write_landing();
            if (irq_seen(reset_cleared, reset_ended + clk_period_ns + 0.1, 1)) begin
                fail($sformatf("irq rose while the %s was held, where no clk edge may set IRQ_STATUS bit 5",
                               reset_name));
            end
            check_revision_after($sformatf("the %s", reset_name));
        endtask

        task queue_full_cases();
            scene content;
            realtime start;
            content = new(0);
            still_targets(content, workload_entries, 0, 4, QUEUE_RECORDS, 15);
            write_reg(REG_DET_THRESH, 16'(MAX_SCORE));
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_QUEUE_FULL));
            set_run(1);
            sink.ready_mode = READY_ALWAYS;
            for (int scan = 0; scan < 5; scan++) send_scan(content, scan, 3);
            video.idle(8);
            drain();
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();

            // eight records with the port held fill the queue, and no record meets it
            sink.ready_mode = READY_COUNT;
            sink.beat_allowance = 0;
            start_scan_lines();
            send_window_line(content, 5, 0);
            if (model.expected.size() != QUEUE_RECORDS) fail("bench case: the line of targets gives no eight records");

            // the host has taken no beat, so the chip holds these eight records and no more
            know_queue_full(0);
            start = $realtime;
            wait_for_record();
            #3000.0;
            if (irq_seen(start, $realtime, 1)) begin
                fail("irq rose with eight records in the chip and the port held, where none can meet a full queue");
            end
            write_reg(REG_IRQ_STATUS, 16'h001F);
            check_reg(REG_IRQ_STATUS);

            // every cell crosses, so the reduction meets the full queue and the engine waits
            write_reg(REG_DET_THRESH, 16'd0);
            send_window_line(content, 5, 1);
            wait_irq_rise("after a line of 128 records with eight queued and the port held", $realtime);
            check_reg(REG_IRQ_STATUS);
            check_reg(REG_IRQ_ENABLE);
            for (int i = 0; i < 3; i++) begin
                clear_during_wait();
                #(real'(rng.range(100, 900)));
            end

            // software of release 1.4 enables bits 0 to 4 alone
            write_reg(REG_IRQ_ENABLE, 16'h001F);
            check_irq_turn("a write of 0x001F to IRQ_ENABLE", 1, 0);
            check_reg(REG_IRQ_ENABLE);
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();
            write_reg(REG_IRQ_ENABLE, 16'(1 << IRQ_QUEUE_FULL));
            check_irq_turn("a write of bit 5 to IRQ_ENABLE", 0, 1);

            // detection reset during the wait
            start = $realtime;
            sink.relax = 1;
            write_reg(REG_CTRL, 16'h0009);
            sink.drop_partial = 1;
            model.mark_outstanding_optional();
            sink.skip_budget = 9;
            sink.harden_on_match = 1;
            repeat (2) @(posedge det_clk_pin);
            sink.expect_idle = 1;
            if (irq_seen(start, $realtime, 0)) fail("irq fell at a detection reset during the wait on the full queue");
            check_reg(REG_IRQ_STATUS);
            clear_during_reset("detection reset");
            sink.expect_idle = 0;
            end_reset("detection reset");
            repeat (4) @(posedge det_clk_pin);
            sink.relax = 0;
            wait_irq_rise("after the detection reset ended with records waiting and the port held", reset_ended);

            // the host takes beats until the engine has run again, and the clear then takes
            sink.ready_mode = READY_ALWAYS;
            while (model.expected.size() >= QUEUE_RECORDS) #100.0;
            write_reg(REG_IRQ_STATUS, 16'(1 << IRQ_QUEUE_FULL));
            check_irq_turn("a clear of bit 5 after the wait", 1, 0);
            drain();
            sink.skip_budget = 0;
            check_reg(REG_IRQ_STATUS);
            check_irq_pin();

            // engine reset during the wait
            sink.ready_mode = READY_COUNT;
            sink.beat_allowance = 0;
            send_window_line(content, 5, 2);
            wait_irq_rise("after a second line of 128 records with the port held", $realtime);
            start = $realtime;
            write_reg(REG_CTRL, 16'h0003);
            model.busy_known = 0;
            repeat (8) @(posedge pins.clk);
            if (irq_seen(start, $realtime, 0)) fail("irq fell at an engine reset during the wait on the full queue");
            clear_during_reset("engine reset");

            // the queued records still leave in order
            sink.ready_mode = READY_ALWAYS;
            #2000.0;
            end_reset("engine reset");
            drain();
            model.busy_known = 1;
            check_registers();
            note($sformatf("queue full: irq rose %0.1f, %0.1f and %0.1f ns %s", rise_delays[0], rise_delays[1],
                           rise_delays[2], "after the first line, the detection reset's end and the second line"));
        endtask
    endclass

endpackage
