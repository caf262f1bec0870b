module vfb_async_fifo (
    input  logic        scan_en,

    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_word,
    input  logic [1:0]  write_index,
    input  logic [63:0] write_data,
    input  logic        write_commit,
    input  logic [7:0]  write_line,
    input  logic        write_settings_flag,
    input  logic [1:0]  write_scan_step,
    input  logic [2:0]  write_filled,
    output logic [2:0]  write_level,

    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_clear,
    output logic        read_valid,
    output logic [76:0] read_word,
    input  logic        read_pop
);

    // the pointers count whole lines of four words, so padding a short line takes no write
    // cycles and the words past a slot's filled count read as zero
    logic [3:0][3:0][63:0] slot_data;
    logic [3:0][7:0]       slot_line;
    logic [3:0]            slot_settings_flag;
    logic [3:0][1:0]       slot_scan_step;
    logic [3:0][2:0]       slot_filled;

    logic [2:0] write_pointer;
    logic [2:0] write_gray;
    logic [2:0] write_pointer_next;
    logic [2:0] read_gray_synced;
    logic [2:0] read_pointer_seen;

    logic [2:0] read_pointer;
    logic [2:0] read_gray;
    logic [2:0] read_pointer_next;
    logic [1:0] read_index;
    logic [2:0] write_gray_synced;
    logic       read_take;

    logic [1:0] head;
    logic [2:0] head_filled;
    logic       head_first;
    logic [63:0] head_data;

    // write side
    assign write_pointer_next = write_pointer + 3'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_commit) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic       header_clk;
        logic       header_enable;
        logic [7:0] line;
        logic       settings_flag;
        logic [1:0] scan_step;
        logic [2:0] filled;

        assign header_enable = write_commit && write_pointer[1:0] == slot;

        vfb_clock_gate u_header_gate (
            .clk       (write_clk),
            .enable    (header_enable),
            .scan_en   (scan_en),
            .gated_clk (header_clk)
        );

        always_ff @(posedge header_clk) begin
            line <= write_line;
            settings_flag <= write_settings_flag;
            scan_step <= write_scan_step;
            filled <= write_filled;
        end

        assign slot_line[slot] = line;
        assign slot_settings_flag[slot] = settings_flag;
        assign slot_scan_step[slot] = scan_step;
        assign slot_filled[slot] = filled;

        for (genvar index = 0; index < 4; index++) begin : g_word
            logic        word_clk;
            logic        word_enable;
            logic [63:0] word;

            assign word_enable = write_word && write_pointer[1:0] == slot && write_index == index;

            vfb_clock_gate u_word_gate (
                .clk       (write_clk),
                .enable    (word_enable),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word <= write_data;
            end

            assign slot_data[slot][index] = word;
        end
    end

    vfb_sync #(
        .WIDTH (3)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    assign read_pointer_seen[2] = read_gray_synced[2];
    assign read_pointer_seen[1] = read_gray_synced[2] ^ read_gray_synced[1];
    assign read_pointer_seen[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];

    assign write_level = write_pointer - read_pointer_seen;

    // read side
    vfb_sync #(
        .WIDTH (3)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_synced)
    );

    // the clear cannot reach the synchronizer, but the write side sits in reset with its
    // pointer at 0 while the clear lasts, so two cycles flush it
    assign read_valid = read_gray != write_gray_synced && !read_clear;
    assign read_take = read_valid && read_pop;
    assign read_pointer_next = read_pointer + 3'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            read_index <= '0;
        end else if (read_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
            read_index <= '0;
        end else if (read_take) begin
            read_index <= read_index + 2'd1;
            if (read_index == 2'd3) begin
                read_pointer <= read_pointer_next;
                read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            end
        end
    end

    // head word
    assign head = read_pointer[1:0];
    assign head_filled = slot_filled[head];
    assign head_first = read_index == 2'd0;
    assign head_data = {1'b0, read_index} < head_filled ? slot_data[head][read_index] : 64'd0;

    assign read_word = {slot_settings_flag[head] && head_first,
                        slot_scan_step[head] & {2{head_first}},
                        slot_line[head],
                        read_index,
                        head_data};

endmodule
