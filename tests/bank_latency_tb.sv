`timescale 1ns/1ps

module bank_latency_tb;

    localparam int LANES = 4;
    localparam int SCANS = 7;
    localparam int WORDS = SCANS * 4;
    localparam real PERIOD = 8.474;

    logic                      clk = 1'b0;
    logic                      rst_n;
    logic                      run = 1'b0;
    logic                      grid_write = 1'b0;
    logic [6:0]                grid_write_index = '0;

    logic                      fifo_valid;
    logic [76:0]               fifo_word;
    logic                      fifo_pop;

    logic                      line_ready;
    logic [7:0]                line_number;
    logic [2:0]                newest_slot;
    logic                      slots_valid;
    logic [4:0]                scan_number;
    logic [3:0][63:0]          line_words;
    logic                      line_take;
    logic [3:0]                word_release;
    logic                      pass_active;
    logic                      pass_done;

    logic [11:0]               read_enable;
    logic [11:0][8:0]          read_address;
    logic [11:0][63:0]         bank_read_data;
    logic [11:0][63:0]         engine_read_data;

    logic [11:0]               bank_enable;
    logic [11:0]               bank_write;
    logic [11:0][8:0]          bank_address;
    logic [11:0][63:0]         bank_write_data;
    logic [LANES-1:0][5:1][63:0] lane_input;

    logic [76:0]               stream [WORDS];
    int                        head = 0;
    int                        passes = 0;
    logic                      finish = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    vfb_history u_history (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (1'b0),
        .scan_en      (1'b0),
        .fifo_valid   (fifo_valid),
        .fifo_word    (fifo_word),
        .fifo_pop     (fifo_pop),
        .line_ready   (line_ready),
        .line_number  (line_number),
        .newest_slot  (newest_slot),
        .slots_valid  (slots_valid),
        .scan_number  (scan_number),
        .line_words   (line_words),
        .line_take    (line_take),
        .word_release (word_release),
        .pass_active  (pass_active),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (bank_read_data),
        .scan_ended   ()
    );

    vfb_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (1'b0),
        .scan_en          (1'b0),
        .run              (run),
        .grid_count       (8'(LANES)),
        .det_thresh       (5'd31),
        .grid_write       (grid_write),
        .grid_write_index (grid_write_index),
        .grid_write_data  (16'h0000),
        .grid_read_index  (7'd0),
        .grid_read_data   (),
        .busy             (),
        .grid_error       (),
        .pass_done        (pass_done),
        .pass_cycles      (),
        .line_ready       (line_ready),
        .line_number      (line_number),
        .newest_slot      (newest_slot),
        .slots_valid      (slots_valid),
        .scan_number      (scan_number),
        .line_words       (line_words),
        .line_take        (line_take),
        .word_release     (word_release),
        .pass_active      (pass_active),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_data        (engine_read_data),
        .record_valid     (),
        .record           (),
        .record_ready     (1'b1)
    );

    // +extra_stage=B puts one more register on the read data of bank B, to see the check fail
    int          extra_bank = -1;
    logic [63:0] extra_word;

    initial begin
        void'($value$plusargs("extra_stage=%d", extra_bank));
    end

    always_ff @(posedge clk) begin
        extra_word <= bank_read_data[extra_bank < 0 ? 0 : extra_bank];
    end

    always_comb begin
        engine_read_data = bank_read_data;
        if (extra_bank >= 0) begin
            engine_read_data[extra_bank] = extra_word;
        end
    end

    // probes
    for (genvar bank = 0; bank < 12; bank++) begin : g_bank_probe
        assign bank_enable[bank] = u_history.g_bank[bank].u_bank.enable;
        assign bank_write[bank] = u_history.g_bank[bank].u_bank.write;
        assign bank_address[bank] = u_history.g_bank[bank].u_bank.address;
        assign bank_write_data[bank] = u_history.g_bank[bank].u_bank.write_data;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe
        assign lane_input[lane] = u_engine.g_lane[lane].u_lane.lane_input;
    end

    bank_latency_monitor #(
        .LANES (LANES)
    ) u_monitor (
        .clk             (clk),
        .finish          (finish),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .newest_slot     (newest_slot),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .lane_input      (lane_input)
    );

    // line 0 of each scan, the first word of the next scan closing it
    function automatic logic [63:0] marker(input int scan, input int word);
        return {8'hA5, 8'(scan), 8'(word), 8'h3C, 32'h0F1E_2D4B ^ {4{8'(scan * 4 + word + 1)}}};
    endfunction

    initial begin
        for (int scan = 0; scan < SCANS; scan++) begin
            for (int word = 0; word < 4; word++) begin
                logic       settings;
                logic [1:0] scan_step;
                settings = scan == 0 && word == 0;
                scan_step = word == 0 ? 2'd1 : 2'd0;
                stream[scan * 4 + word] = {settings, scan_step, 8'd0, 2'(word), marker(scan, word)};
            end
        end
    end

    assign fifo_valid = run && head < WORDS;
    assign fifo_word = head < WORDS ? stream[head] : '0;

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            head <= head + 1;
        end
        if (pass_done) begin
            passes <= passes + 1;
        end
    end

    // reset, grid of zero velocities, then the scans
    initial begin
        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        for (int entry = 0; entry < LANES; entry++) begin
            grid_write = 1'b1;
            grid_write_index = 7'(entry);
            @(negedge clk);
        end
        grid_write = 1'b0;
        run = 1'b1;

        fork
            wait (passes == SCANS);
            begin
                repeat (20000) @(negedge clk);
                $fatal(1, "bank latency FAIL: %0d of %0d passes ran", passes, SCANS);
            end
        join_any
        disable fork;
        repeat (20) @(negedge clk);
        finish = 1'b1;
    end

endmodule
