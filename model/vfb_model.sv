package vfb_model;

    localparam int LANES = 4;
    localparam int WINDOW_LINES = 256;
    localparam int WINDOW_CELLS = 128;
    localparam int GRID_SIZE = 128;
    localparam int AGES = 6;
    localparam int MAX_SCORE = 18;

    // register map
    localparam bit [6:0] REG_ID = 7'h00;
    localparam bit [6:0] REG_CTRL = 7'h01;
    localparam bit [6:0] REG_STATUS = 7'h02;
    localparam bit [6:0] REG_IRQ_STATUS = 7'h03;
    localparam bit [6:0] REG_IRQ_ENABLE = 7'h04;
    localparam bit [6:0] REG_WIN_AZ_START = 7'h05;
    localparam bit [6:0] REG_WIN_RG_START = 7'h06;
    localparam bit [6:0] REG_THRESH_LO = 7'h07;
    localparam bit [6:0] REG_THRESH_HI = 7'h08;
    localparam bit [6:0] REG_DET_THRESH = 7'h09;
    localparam bit [6:0] REG_GRID_COUNT = 7'h0A;
    localparam bit [6:0] REG_GRID_INDEX = 7'h0B;
    localparam bit [6:0] REG_GRID_DATA = 7'h0C;
    localparam bit [6:0] REG_REVISION = 7'h0F;
    localparam bit [6:0] REG_LINES_DROPPED = 7'h10;
    localparam bit [6:0] REG_SHORT_LINES = 7'h11;
    localparam bit [6:0] REG_RECORDS = 7'h12;
    localparam bit [6:0] REG_SCANS = 7'h13;
    localparam bit [6:0] REG_PASS_CYCLES = 7'h14;

    localparam bit [15:0] CHIP_ID = 16'h5646;
    localparam bit [15:0] REVISION = 16'h0116;

    localparam int CTRL_RUN = 0;
    localparam int CTRL_ENGINE_RESET = 1;
    localparam int CTRL_INGEST_RESET = 2;
    localparam int CTRL_DETECT_RESET = 3;

    localparam int IRQ_DROPPED = 0;
    localparam int IRQ_GRID_ERROR = 1;
    localparam int IRQ_REFUSED = 2;
    localparam int IRQ_SCAN_DONE = 3;
    localparam int IRQ_RECORD = 4;
    localparam int IRQ_QUEUE_FULL = 5;

    localparam int QUEUE_RECORDS = 8;

    typedef struct {
        logic [31:0] word;
        int line_tag;
        bit optional;
    } expected_record_t;

    function automatic int floor_div(int numerator, int denominator);
        int quotient;
        quotient = numerator / denominator;
        if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
            quotient = quotient - 1;
        end
        return quotient;
    endfunction

    // offset at an age, rounded half up
    function automatic int age_offset(int age, int velocity);
        return floor_div(age * velocity + 2, 4);
    endfunction

    function automatic int entry_va(logic [15:0] entry);
        return int'($signed(entry[15:8]));
    endfunction

    function automatic int entry_vr(logic [15:0] entry);
        return int'($signed(entry[7:0]));
    endfunction

    function automatic logic [15:0] make_entry(int va, int vr);
        logic [7:0] va_bits;
        logic [7:0] vr_bits;
        va_bits = 8'(va);
        vr_bits = 8'(vr);
        return {va_bits, vr_bits};
    endfunction

    function automatic logic [31:0] pack_record(int line, int range_cell, int hypothesis, int score, int scan);
        logic [31:0] word;
        word[31:24] = 8'(line);
        word[23:17] = 7'(range_cell);
        word[16:10] = 7'(hypothesis);
        word[9:5] = 5'(score);
        word[4:0] = 5'(scan);
        return word;
    endfunction

    function automatic string record_text(logic [31:0] word);
        return $sformatf("line %0d cell %0d hypothesis %0d score %0d scan %0d (0x%08h)",
                         word[31:24], word[23:17], word[16:10], word[9:5], word[4:0], word);
    endfunction

    function automatic string record_difference(logic [31:0] got, logic [31:0] want);
        string fields;
        fields = "";
        if (got[31:24] != want[31:24]) fields = {fields, " line"};
        if (got[23:17] != want[23:17]) fields = {fields, " cell"};
        if (got[16:10] != want[16:10]) fields = {fields, " hypothesis"};
        if (got[9:5] != want[9:5]) fields = {fields, " score"};
        if (got[4:0] != want[4:0]) fields = {fields, " scan"};
        return fields;
    endfunction

    // group rule
    function automatic void group_validity(logic [15:0] members[$], output bit valid[$]);
        valid.delete();
        foreach (members[i]) valid.push_back(1);
        for (int age = 1; age < 6; age++) begin
            int least;
            int pair;
            int first_line;
            least = age_offset(age, entry_vr(members[0]));
            foreach (members[i]) begin
                if (age_offset(age, entry_vr(members[i])) < least) least = age_offset(age, entry_vr(members[i]));
            end
            pair = floor_div(least, 32);
            first_line = age_offset(age, entry_va(members[0]));
            foreach (members[i]) begin
                if (age_offset(age, entry_vr(members[i])) > 32 * pair + 32) valid[i] = 0;
                if (age_offset(age, entry_va(members[i])) != first_line) valid[i] = 0;
            end
        end
    endfunction

    function automatic int quantize(int sample, int t1, int t2, int t3);
        return int'(sample >= t1) + int'(sample >= t2) + int'(sample >= t3);
    endfunction

    // xorshift generator, so that every simulator draws the same stimulus
    class random_source;
        int unsigned state;

        function new(int unsigned seed);
            state = seed ^ 32'h9E37_79B9;
            if (state == 0) state = 32'h1234_5678;
            void'(next());
        endfunction

        function int unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % 32'(high - low + 1));
        endfunction

        function bit chance(int percent);
            return int'(next() % 100) < percent;
        endfunction
    endclass

    class chip_model;

        // registers
        logic [3:0] ctrl;
        logic [5:0] irq_status;
        logic [5:0] irq_enable;
        logic [15:0] win_az_start;
        logic [15:0] win_rg_start;
        logic [15:0] thresh_lo;
        logic [7:0] thresh_hi;
        logic [4:0] det_thresh;
        logic [7:0] grid_count;
        logic [6:0] grid_index;
        logic [15:0] grid [GRID_SIZE];
        bit grid_written [GRID_SIZE];
        bit grid_error;
        bit refused;
        int lines_dropped;
        int short_lines;
        int records_taken;
        int scans;
        int pass_cycles_floor;
        int passes;

        // engine timing known to the bench
        bit engine_busy;
        bit busy_known;
        bit drops_known;
        bit record_known;
        bit queue_full_known;
        int backlog_peak;

        // ingest settings in use
        int active_az;
        int active_rg;
        int active_t1;
        int active_t2;
        int active_t3;
        bit settings_pending;

        // ingest
        bit ingest_waiting;
        bit after_ingest_reset;
        int scan_seq;
        int line_number;
        int sample_number;
        bit window_open;
        int window_line;
        int window_cells;
        byte unsigned open_cells [WINDOW_CELLS];
        bit open_dropped;
        int force_drop_lines;
        bit lossy;
        int line_tag;
        bit seq_new_settings [int];
        bit seq_after_reset [int];

        // history
        byte unsigned slots [AGES][WINDOW_LINES][WINDOW_CELLS];
        int slot_of_age [AGES];
        bit history_active;
        bit history_fresh;
        bit history_has_seq;
        int history_seq;
        bit history_discarding;
        int discard_seq;
        int whole_scans;
        int scan_number;

        expected_record_t expected[$];

        function new();
            for (int h = 0; h < GRID_SIZE; h++) grid[h] = 'x;
            for (int age = 0; age < AGES; age++) slot_of_age[age] = age;
            line_tag = 0;
            chip_reset();
        endfunction

        function void chip_reset();
            ctrl = 4'h0;
            irq_status = 6'h00;
            irq_enable = 6'h00;
            win_az_start = 16'h0000;
            win_rg_start = 16'h0000;
            thresh_lo = 16'h8040;
            thresh_hi = 8'hC0;
            det_thresh = 5'd12;
            grid_count = 8'h80;
            grid_index = 7'd0;
            grid_error = 0;
            refused = 0;
            lines_dropped = 0;
            short_lines = 0;
            records_taken = 0;
            scans = 0;
            pass_cycles_floor = 0;
            engine_busy = 0;
            busy_known = 1;
            drops_known = 1;
            record_known = 1;
            queue_full_known = 1;
            backlog_peak = 0;
            force_drop_lines = 0;
            lossy = 0;
            settings_pending = 1;
            apply_settings();
            ingest_waiting = 1;
            after_ingest_reset = 0;
            window_open = 0;
            history_active = 0;
            history_fresh = 1;
            history_discarding = 0;
            whole_scans = 0;
            scan_number = 0;
            mark_outstanding_optional();
        endfunction

        function void apply_settings();
            active_az = int'(win_az_start);
            active_rg = int'(win_rg_start);
            active_t1 = int'(thresh_lo[7:0]);
            active_t2 = int'(thresh_lo[15:8]);
            active_t3 = int'(thresh_hi);
            settings_pending = 0;
        endfunction

        function void mark_outstanding_optional();
            foreach (expected[i]) expected[i].optional = 1;
        endfunction

        // unit resets
        function void engine_reset();
            history_active = 0;
            history_fresh = 1;
            whole_scans = 0;
            scan_number = 0;
            mark_outstanding_optional();
        endfunction

        // the rest of the scan in progress is discarded
        function void engine_release();
            history_discarding = 1;
            discard_seq = scan_seq;
        endfunction

        function void ingest_reset();
            window_open = 0;
            ingest_waiting = 1;
            after_ingest_reset = 1;
            mark_outstanding_optional();
        endfunction

        // register writes
        function void write_register(bit [6:0] address, bit [15:0] data);
            case (address)
                REG_CTRL: begin
                    if (data[CTRL_ENGINE_RESET] && !ctrl[CTRL_ENGINE_RESET]) engine_reset();
                    if (!data[CTRL_ENGINE_RESET] && ctrl[CTRL_ENGINE_RESET]) engine_release();
                    if (data[CTRL_INGEST_RESET] && !ctrl[CTRL_INGEST_RESET]) ingest_reset();
                    ctrl = data[3:0];
                end
                REG_IRQ_STATUS: begin
                    irq_status = irq_status & ~data[5:0];
                    if (data[IRQ_QUEUE_FULL]) queue_full_known = backlog_peak < QUEUE_RECORDS;
                end
                REG_IRQ_ENABLE: irq_enable = data[5:0];
                REG_WIN_AZ_START: begin
                    win_az_start = data;
                    settings_pending = 1;
                end
                REG_WIN_RG_START: begin
                    win_rg_start = data;
                    settings_pending = 1;
                end
                REG_THRESH_LO: begin
                    thresh_lo = data;
                    settings_pending = 1;
                end
                REG_THRESH_HI: begin
                    thresh_hi = data[7:0];
                    settings_pending = 1;
                end
                REG_DET_THRESH: det_thresh = data[4:0];
                REG_GRID_COUNT: begin
                    if (grid_locked()) refuse();
                    else grid_count = data[7:0];
                end
                REG_GRID_INDEX: grid_index = data[6:0];
                REG_GRID_DATA: begin
                    if (grid_locked()) begin
                        refuse();
                    end else begin
                        grid[grid_index] = data;
                        grid_written[grid_index] = 1;
                        grid_index = grid_index + 7'd1;
                    end
                end
                REG_LINES_DROPPED: lines_dropped = 0;
                REG_SHORT_LINES: short_lines = 0;
                REG_RECORDS: records_taken = 0;
                REG_SCANS: scans = 0;
                REG_PASS_CYCLES: pass_cycles_floor = 0;
                default: ;
            endcase
        endfunction

        function bit grid_locked();
            return ctrl[CTRL_RUN] || engine_busy;
        endfunction

        function void refuse();
            refused = 1;
            irq_status[IRQ_REFUSED] = 1;
        endfunction

        // after line 255 the ended scan is still the newest
        function bit slots_valid();
            if (history_active) return whole_scans >= AGES - 1;
            if (history_fresh) return 0;
            return whole_scans >= AGES;
        endfunction

        function bit irq_level();
            return |(irq_status & irq_enable);
        endfunction

        function bit irq_known();
            return queue_full_known || !irq_enable[IRQ_QUEUE_FULL];
        endfunction

        // The queue-full event needs 8 records queued and one offered, all of them expected and not yet
        // taken. One record of margin covers a queue entry freed some cycles after its take.
        function void note_backlog();
            if (expected.size() > backlog_peak) backlog_peak = expected.size();
            if (expected.size() >= QUEUE_RECORDS) queue_full_known = 0;
        endfunction

        function void mark_backlog();
            backlog_peak = expected.size();
        endfunction

        // second beat taken at the port
        function void record_taken();
            records_taken = records_taken + 1;
            irq_status[IRQ_RECORD] = 1;
        endfunction

        // register reads
        function void expected_read(bit [6:0] address, output logic [15:0] value, output logic [15:0] mask);
            mask = 16'hFFFF;
            value = 16'h0000;
            case (address)
                REG_ID: value = CHIP_ID;
                REG_REVISION: value = REVISION;
                REG_CTRL: value = {12'h000, ctrl};
                REG_STATUS: begin
                    value = {12'h000, refused, grid_error, slots_valid(), engine_busy};
                    if (!busy_known) mask[0] = 0;
                end
                REG_IRQ_STATUS: begin
                    value = {10'h000, irq_status};
                    if (!drops_known) mask[IRQ_DROPPED] = 0;
                    if (!record_known) mask[IRQ_RECORD] = 0;
                    if (!queue_full_known) mask[IRQ_QUEUE_FULL] = 0;
                end
                REG_IRQ_ENABLE: value = {10'h000, irq_enable};
                REG_WIN_AZ_START: value = win_az_start;
                REG_WIN_RG_START: value = win_rg_start;
                REG_THRESH_LO: value = thresh_lo;
                REG_THRESH_HI: value = {8'h00, thresh_hi};
                REG_DET_THRESH: value = {11'h000, det_thresh};
                REG_GRID_COUNT: value = {8'h00, grid_count};
                REG_GRID_INDEX: value = {9'h000, grid_index};
                REG_GRID_DATA: begin
                    // entries are not reset, so one never written may read as anything
                    value = grid[grid_index];
                    if (!grid_written[grid_index]) mask = 16'h0000;
                end
                REG_LINES_DROPPED: begin
                    value = 16'(lines_dropped);
                    if (!drops_known) mask = 16'h0000;
                end
                REG_SHORT_LINES: value = 16'(short_lines);
                REG_RECORDS: value = 16'(records_taken);
                REG_SCANS: value = 16'(scans);
                REG_PASS_CYCLES: begin
                    // known only before the first pass
                    if (pass_cycles_floor != 0) mask = 16'h0000;
                end
                default: value = 16'h0000;
            endcase
        endfunction

        // ingest samples
        function void sample(byte unsigned data, bit sol, bit sos);
            if (ingest_waiting && !sos) return;
            if (sos) begin
                close_window_line();
                ingest_waiting = 0;
                scan_seq = scan_seq + 1;
                seq_new_settings[scan_seq] = settings_pending;
                seq_after_reset[scan_seq] = after_ingest_reset;
                after_ingest_reset = 0;
                if (settings_pending) apply_settings();
                line_number = 0;
                sample_number = 0;
                open_line_if_window();
            end else if (sol) begin
                close_window_line();
                if (line_number < 65535) line_number = line_number + 1;
                sample_number = 0;
                open_line_if_window();
            end else begin
                if (sample_number < 65535) sample_number = sample_number + 1;
            end
            if (window_open) take_cell(data);
        endfunction

        function void feed_line(bit sos, byte unsigned samples[$]);
            foreach (samples[i]) sample(samples[i], i == 0, sos && i == 0);
        endfunction

        function void open_line_if_window();
            int offset;
            offset = line_number - active_az;
            if (offset < 0 || offset >= WINDOW_LINES) return;
            window_open = 1;
            window_line = offset;
            window_cells = 0;
            open_dropped = 0;
            for (int r = 0; r < WINDOW_CELLS; r++) open_cells[r] = 0;
            if (force_drop_lines > 0) begin
                open_dropped = 1;
                force_drop_lines = force_drop_lines - 1;
            end
        endfunction

        function void take_cell(byte unsigned data);
            int range_cell;
            range_cell = sample_number - active_rg;
            if (range_cell < 0 || range_cell >= WINDOW_CELLS) return;
            open_cells[range_cell] = byte'(quantize(int'(data), active_t1, active_t2, active_t3));
            window_cells = range_cell + 1;
            if (range_cell == WINDOW_CELLS - 1) close_window_line();
        endfunction

        function void close_window_line();
            if (!window_open) return;
            window_open = 0;
            if (open_dropped) begin
                if (lines_dropped < 65535) lines_dropped = lines_dropped + 1;
                irq_status[IRQ_DROPPED] = 1;
                return;
            end
            if (window_cells < WINDOW_CELLS) begin
                if (short_lines < 65535) short_lines = short_lines + 1;
            end
            history_line(scan_seq, window_line, open_cells);
        endfunction

        // history
        function void history_line(int seq, int line, byte unsigned cells [WINDOW_CELLS]);
            int slot;
            if (ctrl[CTRL_ENGINE_RESET]) return;
            if (history_discarding && seq == discard_seq) return;
            history_discarding = 0;
            if (!history_has_seq || seq != history_seq) begin
                start_scan(seq);
            end else if (!history_active) begin
                return;
            end
            slot = slot_of_age[0];
            for (int r = 0; r < WINDOW_CELLS; r++) slots[slot][line][r] = cells[r];
            line_tag = line_tag + 1;
            run_pass(line, line_tag);
            if (line == WINDOW_LINES - 1) end_scan();
        endfunction

        function void start_scan(int seq);
            bit clear;
            int oldest;
            if (history_active) end_scan();
            clear = history_fresh || seq_new_settings[seq] || seq_after_reset[seq];
            if (history_has_seq && seq != history_seq + 1) clear = 1;
            oldest = slot_of_age[AGES - 1];
            for (int age = AGES - 1; age > 0; age--) slot_of_age[age] = slot_of_age[age - 1];
            slot_of_age[0] = oldest;
            for (int line = 0; line < WINDOW_LINES; line++) begin
                for (int r = 0; r < WINDOW_CELLS; r++) slots[oldest][line][r] = 0;
            end
            if (clear) begin
                whole_scans = 0;
                scan_number = 0;
            end else begin
                scan_number = scan_number + 1;
            end
            history_active = 1;
            history_fresh = 0;
            history_has_seq = 1;
            history_seq = seq;
        endfunction

        function void end_scan();
            history_active = 0;
            whole_scans = whole_scans + 1;
            scans = scans + 1;
            irq_status[IRQ_SCAN_DONE] = 1;
        endfunction

        // hypotheses
        function int hypothesis_count();
            if (grid_count > 8'd128) return GRID_SIZE;
            return int'(grid_count);
        endfunction

        function void member_validity(int count, output bit valid [GRID_SIZE]);
            for (int h = 0; h < GRID_SIZE; h++) valid[h] = 0;
            for (int first = 0; first < count; first += LANES) begin
                logic [15:0] members[$];
                bit member_valid[$];
                for (int h = first; h < first + LANES && h < count; h++) members.push_back(grid[h]);
                group_validity(members, member_valid);
                foreach (member_valid[i]) valid[first + i] = member_valid[i];
            end
        endfunction

        function int cell_of(int age, int line, int range_cell);
            if (line < 0 || line >= WINDOW_LINES || range_cell < 0 || range_cell >= WINDOW_CELLS) return 0;
            return int'(slots[slot_of_age[age]][line][range_cell]);
        endfunction

        function void run_pass(int line, int tag);
            int count;
            int threshold;
            bit valid [GRID_SIZE];
            bit any_invalid;
            int line_offsets [GRID_SIZE][AGES];
            int cell_offsets [GRID_SIZE][AGES];
            count = hypothesis_count();
            if (!ctrl[CTRL_RUN] || count == 0) return;
            passes = passes + 1;
            if (4 * ((count + LANES - 1) / LANES) > pass_cycles_floor) begin
                pass_cycles_floor = 4 * ((count + LANES - 1) / LANES);
            end
            member_validity(count, valid);
            any_invalid = 0;
            for (int h = 0; h < count; h++) if (!valid[h]) any_invalid = 1;
            if (any_invalid) begin
                grid_error = 1;
                irq_status[IRQ_GRID_ERROR] = 1;
            end
            if (whole_scans < AGES - 1) return;
            threshold = int'(det_thresh);
            for (int h = 0; h < count; h++) begin
                for (int age = 1; age < AGES; age++) begin
                    line_offsets[h][age] = line - age_offset(age, entry_va(grid[h]));
                    cell_offsets[h][age] = age_offset(age, entry_vr(grid[h]));
                end
            end
            for (int r = 0; r < WINDOW_CELLS; r++) begin
                int best;
                int best_hypothesis;
                int newest;
                best = -1;
                best_hypothesis = 0;
                newest = cell_of(0, line, r);
                for (int h = 0; h < count; h++) begin
                    int total;
                    if (!valid[h]) continue;
                    total = newest;
                    for (int age = 1; age < AGES; age++) begin
                        total += cell_of(age, line_offsets[h][age], r - cell_offsets[h][age]);
                    end
                    if (total > best) begin
                        best = total;
                        best_hypothesis = h;
                    end
                end
                if (best >= 0 && best >= threshold) begin
                    expected_record_t record;
                    record.word = pack_record(line, r, best_hypothesis, best, scan_number % 32);
                    record.line_tag = tag;
                    record.optional = lossy;
                    expected.push_back(record);
                end
            end
            note_backlog();
        endfunction

        // bench helpers
        function int required_count();
            int count;
            count = 0;
            foreach (expected[i]) if (!expected[i].optional) count++;
            return count;
        endfunction

        function bit pending_through(int tag);
            foreach (expected[i]) begin
                if (expected[i].line_tag <= tag && !expected[i].optional) return 1;
            end
            return 0;
        endfunction

        function void drop_optional();
            expected_record_t kept[$];
            foreach (expected[i]) if (!expected[i].optional) kept.push_back(expected[i]);
            expected = kept;
        endfunction

    endclass

endpackage
