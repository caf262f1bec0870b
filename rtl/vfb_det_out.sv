module vfb_det_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        det_clk,
    input  logic        det_phase,
    input  logic        det_rst_n,
    input  logic        record_valid,
    input  logic [31:0] record,
    output logic        record_ready,
    output logic        record_taken,
    output logic        queue_full_wait,
    output logic [15:0] det_data,
    output logic        det_valid,
    output logic        det_last,
    input  logic        det_ready
);

    localparam int DEPTH = 8;

    logic [3:0]  write_pointer;
    logic [3:0]  published_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  next_read_pointer;
    logic        full;
    logic        write;
    logic [DEPTH-1:0][31:0] entry;
    logic [31:0] head;
    logic [15:0] after_head;
    logic        ready_captured;
    logic        taken;

    // queue write side
    assign full = write_pointer[3] != read_pointer[3] && write_pointer[2:0] == read_pointer[2:0];
    assign record_ready = !full && !clear;
    assign write = record_valid && record_ready;
    assign queue_full_wait = record_valid && full && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (clear) begin
            write_pointer <= '0;
        end else if (write) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // the falling edge of det_clk is a core edge at which det_phase is 1, and the pointer is
    // published only at the other edges to avoid reading a record in the cycle that writes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            published_pointer <= '0;
        end else if (clear) begin
            published_pointer <= '0;
        end else if (!det_phase) begin
            published_pointer <= write_pointer;
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic        entry_clk;
        logic [31:0] stored;

        vfb_clock_gate u_gate (
            .clk       (clk),
            .enable    (write && write_pointer[2:0] == 3'(slot)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= record;
        end

        assign entry[slot] = stored;
    end

    // det_ready is captured on the rising edge, at which the host samples the beat, because the
    // host launches it from its received det_clk and at the slow corner it misses the falling edge
    always_ff @(posedge det_clk or negedge det_rst_n) begin
        if (!det_rst_n) begin
            ready_captured <= 1'b0;
        end else begin
            ready_captured <= det_ready;
        end
    end

    assign taken = det_valid && ready_captured;

    // counted at the core edge after the rising edge that took the beat, before a detection
    // reset can clear the port
    assign record_taken = det_phase && taken && det_last;

    assign next_read_pointer = read_pointer + 4'd1;
    assign head = entry[read_pointer[2:0]];
    assign after_head = entry[next_read_pointer[2:0]][31:16];

    // the port launches on the falling edge to give the host half a period of hold, because data
    // and det_clk leave through equal pads
    always_ff @(negedge det_clk or negedge det_rst_n) begin
        if (!det_rst_n) begin
            read_pointer <= '0;
            det_valid <= 1'b0;
            det_last <= 1'b0;
            det_data <= '0;
        end else if (!det_valid) begin
            if (published_pointer != read_pointer) begin
                det_valid <= 1'b1;
                det_last <= 1'b0;
                det_data <= head[31:16];
            end
        end else if (taken) begin
            if (!det_last) begin
                det_last <= 1'b1;
                det_data <= head[15:0];
            end else begin
                read_pointer <= next_read_pointer;
                det_last <= 1'b0;
                det_data <= after_head;
                det_valid <= published_pointer != next_read_pointer;
            end
        end
    end

endmodule
