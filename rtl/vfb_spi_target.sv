module vfb_spi_target (
    input  logic        clk,
    input  logic        frame_rst_n,
    input  logic        rst_n,
    input  logic        mosi,
    output logic        miso,
    output logic [6:0]  address,
    output logic [15:0] write_data,
    output logic        write_toggle,
    output logic        read_toggle,
    input  logic [15:0] read_data,
    input  logic        read_acknowledge
);

    localparam logic [5:0] COMMAND_LAST = 6'd7;
    localparam logic [5:0] TURNAROUND_LAST = 6'd15;
    localparam logic [5:0] WORD_FIRST = 6'd8;
    localparam logic [5:0] WORD_LAST = 6'd23;
    localparam logic [5:0] READ_END = 6'd32;

    logic [5:0]  bit_count;
    logic [15:0] shift;
    logic        is_read;
    logic        acknowledge_sync;
    logic        acknowledged;
    logic        command_end;
    logic        word_end;
    logic        turnaround_end;
    logic        read_data_phase;

    assign command_end = bit_count == COMMAND_LAST;
    assign word_end = !is_read && bit_count == WORD_LAST;
    assign turnaround_end = is_read && bit_count == TURNAROUND_LAST;
    assign acknowledged = acknowledge_sync == read_toggle;

    // frame state
    always_ff @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
            is_read <= 1'b0;
        end else begin
            if (command_end) begin
                is_read <= shift[6];
            end
            if (word_end) begin
                bit_count <= WORD_FIRST;
            end else if (bit_count != READ_END) begin
                bit_count <= bit_count + 6'd1;
            end
        end
    end

    // read data is loaded only after the core has acknowledged, when it no longer changes
    always_ff @(posedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift <= '0;
        end else if (turnaround_end) begin
            shift <= acknowledged ? read_data : 16'h0000;
        end else begin
            shift <= {shift[14:0], mosi};
        end
    end

    // held requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= '0;
            read_toggle <= 1'b0;
        end else if (command_end) begin
            address <= {shift[5:0], mosi};
            if (shift[6]) begin
                read_toggle <= !read_toggle;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
            write_toggle <= 1'b0;
        end else if (word_end) begin
            write_data <= {shift[14:0], mosi};
            write_toggle <= !write_toggle;
        end
    end

    vfb_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (read_acknowledge),
        .sync_out (acknowledge_sync)
    );

    // miso launch
    assign read_data_phase = is_read && bit_count[5:4] == 2'b01;

    always_ff @(negedge clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso <= 1'b0;
        end else begin
            miso <= read_data_phase && shift[15];
        end
    end

endmodule
