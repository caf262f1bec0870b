module vfb_video_ingest (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  vid_data,
    input  logic        vid_valid,
    input  logic        vid_sol,
    input  logic        vid_sos,

    input  logic [55:0] settings_hold,
    input  logic        settings_request,
    output logic        settings_acknowledge,
    output logic        dropped_toggle,
    output logic        short_toggle,

    output logic        fifo_write,
    output logic [1:0]  fifo_write_index,
    output logic [63:0] fifo_write_data,
    output logic        fifo_commit,
    output logic [7:0]  fifo_line,
    output logic        fifo_settings_flag,
    output logic [1:0]  fifo_scan_step,
    output logic [2:0]  fifo_filled,
    input  logic [2:0]  fifo_level
);

    logic        pin_valid;
    logic        pin_sol;
    logic        pin_sos;
    logic [7:0]  pin_data;

    logic        taking;
    logic        sample_taken;
    logic        scan_start;
    logic        count_valid;
    logic        count_line_start;
    logic        count_scan_start;
    logic        count_settings;
    logic [7:0]  count_data;
    logic [15:0] line_count;
    logic [15:0] sample_count;

    logic        request_synced;
    logic        settings_arrive;
    logic        settings_new;
    logic        settings_loading;
    logic [55:0] settings_pending;
    logic [55:0] settings_active;
    logic [15:0] window_line_start;
    logic [15:0] window_cell_start;
    logic [7:0]  threshold_1;
    logic [7:0]  threshold_2;
    logic [7:0]  threshold_3;

    logic [16:0] line_offset;
    logic [16:0] cell_offset;
    logic [1:0]  quantized;
    logic        cell_valid;
    logic        cell_line_start;
    logic        cell_scan_start;
    logic        cell_settings;
    logic        cell_window_line;
    logic [7:0]  cell_line;
    logic        cell_in_window;
    logic [6:0]  cell_index;
    logic [1:0]  cell_value;

    logic        line_open;
    logic [7:0]  line_number;
    logic        line_flag;
    logic [1:0]  line_step;
    logic [2:0]  words_written;
    logic        word_started;
    logic        word_full;
    logic [1:0]  full_index;
    logic        line_full;
    logic [63:0] pack;
    logic [1:0]  step_count;
    logic        flag_pending;

    logic        line_begin;
    logic        line_close;
    logic        line_accept;
    logic        line_drop;
    logic        line_active;
    logic        cell_take;
    logic        commit;
    logic [1:0]  step_now;
    logic        flag_now;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_sol <= 1'b0;
            pin_sos <= 1'b0;
            pin_data <= '0;
        end else begin
            pin_valid <= vid_valid;
            pin_sol <= vid_sol;
            pin_sos <= vid_sos;
            pin_data <= vid_data;
        end
    end

    // line and sample counts
    assign scan_start = pin_valid && pin_sos;
    assign sample_taken = pin_valid && (taking || pin_sos);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taking <= 1'b0;
            count_valid <= 1'b0;
            count_line_start <= 1'b0;
            count_scan_start <= 1'b0;
            count_settings <= 1'b0;
            count_data <= '0;
            line_count <= '0;
            sample_count <= '0;
        end else begin
            count_valid <= sample_taken;
            count_line_start <= sample_taken && (pin_sos || pin_sol);
            count_scan_start <= scan_start;
            count_settings <= scan_start && settings_new;
            count_data <= pin_data;
            if (scan_start) begin
                taking <= 1'b1;
            end
            if (sample_taken) begin
                if (pin_sos) begin
                    line_count <= '0;
                    sample_count <= '0;
                end else if (pin_sol) begin
                    if (line_count != 16'hFFFF) begin
                        line_count <= line_count + 16'd1;
                    end
                    sample_count <= '0;
                end else if (sample_count != 16'hFFFF) begin
                    sample_count <= sample_count + 16'd1;
                end
            end
        end
    end

    // settings crossing
    vfb_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (settings_request),
        .sync_out (request_synced)
    );

    assign settings_arrive = request_synced != settings_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_loading <= 1'b1;
            settings_acknowledge <= 1'b0;
            settings_new <= 1'b0;
        end else begin
            settings_loading <= 1'b0;
            settings_acknowledge <= request_synced;
            settings_new <= settings_arrive || (settings_new && !scan_start);
        end
    end

    // loaded from the held copy in reset and one cycle after instead of being reset, because
    // the core keeps its values through an ingest reset and does not send them again
    always_ff @(posedge clk) begin
        if (settings_loading) begin
            settings_pending <= settings_hold;
            settings_active <= settings_hold;
        end else begin
            if (settings_arrive) begin
                settings_pending <= settings_hold;
            end
            if (scan_start && settings_new) begin
                settings_active <= settings_pending;
            end
        end
    end

    assign window_line_start = settings_active[55:40];
    assign window_cell_start = settings_active[39:24];
    assign threshold_3 = settings_active[23:16];
    assign threshold_2 = settings_active[15:8];
    assign threshold_1 = settings_active[7:0];

    // window and quantizing
    assign line_offset = {1'b0, line_count} - {1'b0, window_line_start};
    assign cell_offset = {1'b0, sample_count} - {1'b0, window_cell_start};
    assign quantized = 2'(count_data >= threshold_1) + 2'(count_data >= threshold_2) + 2'(count_data >= threshold_3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
            cell_line_start <= 1'b0;
            cell_scan_start <= 1'b0;
            cell_settings <= 1'b0;
            cell_window_line <= 1'b0;
            cell_line <= '0;
            cell_in_window <= 1'b0;
            cell_index <= '0;
            cell_value <= '0;
        end else begin
            cell_valid <= count_valid;
            cell_line_start <= count_line_start;
            cell_scan_start <= count_scan_start;
            cell_settings <= count_settings;
            cell_window_line <= count_valid && line_offset[16:8] == 9'd0;
            cell_line <= line_offset[7:0];
            cell_in_window <= count_valid && cell_offset[16:7] == 10'd0;
            cell_index <= cell_offset[6:0];
            cell_value <= quantized;
        end
    end

    // line start, drop and close
    assign line_begin = cell_valid && cell_line_start;
    assign line_close = line_begin && line_open;
    assign commit = line_close || line_full;
    assign line_accept = line_begin && cell_window_line && {1'b0, fifo_level} + {3'd0, commit} < 4'd4;
    assign line_drop = line_begin && cell_window_line && !line_accept;
    assign line_active = line_begin ? line_accept : line_open;
    assign cell_take = cell_in_window && line_active;

    assign step_now = cell_scan_start && step_count != 2'd2 ? step_count + 2'd1 : step_count;
    assign flag_now = flag_pending || (cell_scan_start && cell_settings);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= '0;
            flag_pending <= 1'b1;
            dropped_toggle <= 1'b0;
            short_toggle <= 1'b0;
        end else if (cell_valid) begin
            step_count <= line_accept ? 2'd0 : step_now;
            flag_pending <= flag_now && !line_accept;
            dropped_toggle <= dropped_toggle ^ line_drop;
            short_toggle <= short_toggle ^ line_close;
        end
    end

    // packing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            line_number <= '0;
            line_flag <= 1'b0;
            line_step <= '0;
            words_written <= '0;
            word_started <= 1'b0;
            word_full <= 1'b0;
            full_index <= '0;
            line_full <= 1'b0;
        end else begin
            word_full <= cell_take && cell_index[4:0] == 5'd31;
            line_full <= cell_take && cell_index == 7'd127;

            if (line_begin) begin
                line_open <= line_accept;
                words_written <= '0;
                word_started <= 1'b0;
            end
            if (line_accept) begin
                line_number <= cell_line;
                line_flag <= flag_now;
                line_step <= step_now;
            end

            if (cell_take) begin
                word_started <= cell_index[4:0] != 5'd31;
                if (cell_index[4:0] == 5'd31) begin
                    words_written <= {1'b0, cell_index[6:5]} + 3'd1;
                    full_index <= cell_index[6:5];
                end
                if (cell_index == 7'd127) begin
                    line_open <= 1'b0;
                end
            end
        end
    end

    // a cell at position 0 clears the rest of the word, so a short word is padded with zeros
    for (genvar position = 0; position < 32; position++) begin : g_cell
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pack[2 * position +: 2] <= '0;
            end else if (cell_take) begin
                if (cell_index[4:0] == position) begin
                    pack[2 * position +: 2] <= cell_value;
                end else if (cell_index[4:0] == 5'd0) begin
                    pack[2 * position +: 2] <= 2'd0;
                end
            end
        end
    end

    // fifo write side
    assign fifo_write = word_full || (line_close && word_started);
    assign fifo_write_index = word_full ? full_index : words_written[1:0];
    assign fifo_write_data = pack;
    assign fifo_commit = commit;
    assign fifo_line = line_number;
    assign fifo_settings_flag = line_flag;
    assign fifo_scan_step = line_step;
    assign fifo_filled = words_written + {2'd0, word_started};

endmodule
