module vfb_core #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        vid_clk,
    input  logic [7:0]  vid_data,
    input  logic        vid_valid,
    input  logic        vid_sol,
    input  logic        vid_sos,

    output logic        det_clk,
    output logic [15:0] det_data,
    output logic        det_valid,
    output logic        det_last,
    input  logic        det_ready,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic clk_core;
    logic clk_det;
    logic clk_vid;
    logic clk_spi;
    logic det_divider;

    logic core_rst_n;
    logic vid_async_rst_n;
    logic vid_rst_n;
    logic detection_reset_aligned;
    logic det_async_rst_n;
    logic det_rst_n;
    logic spi_frame_rst_n;

    logic run;
    logic engine_clear;
    logic ingest_reset;
    logic detection_reset;

    logic [55:0] settings_hold;
    logic        settings_request;
    logic        settings_acknowledge;
    logic        dropped_toggle;
    logic        short_toggle;

    logic        fifo_write;
    logic [1:0]  fifo_write_index;
    logic [63:0] fifo_write_data;
    logic        fifo_commit;
    logic [7:0]  fifo_line;
    logic        fifo_settings_flag;
    logic [1:0]  fifo_scan_step;
    logic [2:0]  fifo_filled;
    logic [2:0]  fifo_level;
    logic        fifo_valid;
    logic [76:0] fifo_word;
    logic        fifo_pop;

    logic             line_ready;
    logic [7:0]       line_number;
    logic [2:0]       newest_slot;
    logic             slots_valid;
    logic [4:0]       scan_number;
    logic [3:0][63:0] line_words;
    logic             line_take;
    logic [3:0]       word_release;
    logic             pass_active;
    logic [11:0]       read_enable;
    logic [11:0][8:0]  read_address;
    logic [11:0][63:0] read_data;
    logic             scan_ended;

    logic [7:0]  grid_count;
    logic [4:0]  det_thresh;
    logic        grid_write;
    logic [6:0]  grid_write_index;
    logic [15:0] grid_write_data;
    logic [6:0]  grid_read_index;
    logic [15:0] grid_read_data;
    logic        busy;
    logic        grid_error;
    logic        pass_done;
    logic [15:0] pass_cycles;

    logic        record_valid;
    logic [31:0] record;
    logic        record_ready;
    logic        queue_full_wait;
    logic        record_taken;

    logic [6:0]  spi_address;
    logic [15:0] spi_write_data;
    logic        spi_write_toggle;
    logic        spi_read_toggle;
    logic [15:0] spi_read_data;
    logic        spi_read_acknowledge;

    // clocks
    assign clk_core = clk;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            det_divider <= 1'b0;
        end else begin
            det_divider <= !det_divider;
        end
    end

    vfb_clock_mux u_det_clock_mux (
        .functional_clk (det_divider),
        .test_clk       (clk_core),
        .test_mode      (test_mode),
        .clk_out        (clk_det)
    );

    vfb_clock_mux u_vid_clock_mux (
        .functional_clk (vid_clk),
        .test_clk       (clk_core),
        .test_mode      (test_mode),
        .clk_out        (clk_vid)
    );

    vfb_clock_mux u_spi_clock_mux (
        .functional_clk (spi_sck),
        .test_clk       (clk_core),
        .test_mode      (test_mode),
        .clk_out        (clk_spi)
    );

    assign det_clk = clk_det;

    // resets
    vfb_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    // the control bits are kept off the asynchronous resets in test mode, because they change
    // while the chains shift
    assign vid_async_rst_n = rst_n && !(ingest_reset && !test_mode);
    assign det_async_rst_n = rst_n && !(detection_reset_aligned && !test_mode);

    // the detection reset reaches the port only at a falling edge of det_clk, so that det_valid
    // never falls near the edge at which the host samples it
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            detection_reset_aligned <= 1'b0;
        end else if (det_divider) begin
            detection_reset_aligned <= detection_reset;
        end
    end

    vfb_reset_sync u_vid_reset_sync (
        .clk         (clk_vid),
        .async_rst_n (vid_async_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .sync_rst_n  (vid_rst_n)
    );

    vfb_reset_sync u_det_reset_sync (
        .clk         (clk_det),
        .async_rst_n (det_async_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .sync_rst_n  (det_rst_n)
    );

    // sck runs only inside a frame, and the frame leaves reset with no clock edge
    assign spi_frame_rst_n = rst_n && (test_mode || !spi_cs_n);

    // video ingest
    vfb_video_ingest u_video_ingest (
        .clk                  (clk_vid),
        .rst_n                (vid_rst_n),
        .vid_data             (vid_data),
        .vid_valid            (vid_valid),
        .vid_sol              (vid_sol),
        .vid_sos              (vid_sos),
        .settings_hold        (settings_hold),
        .settings_request     (settings_request),
        .settings_acknowledge (settings_acknowledge),
        .dropped_toggle       (dropped_toggle),
        .short_toggle         (short_toggle),
        .fifo_write           (fifo_write),
        .fifo_write_index     (fifo_write_index),
        .fifo_write_data      (fifo_write_data),
        .fifo_commit          (fifo_commit),
        .fifo_line            (fifo_line),
        .fifo_settings_flag   (fifo_settings_flag),
        .fifo_scan_step       (fifo_scan_step),
        .fifo_filled          (fifo_filled),
        .fifo_level           (fifo_level)
    );

    vfb_async_fifo u_async_fifo (
        .scan_en             (scan_en),
        .write_clk           (clk_vid),
        .write_rst_n         (vid_rst_n),
        .write_word          (fifo_write),
        .write_index         (fifo_write_index),
        .write_data          (fifo_write_data),
        .write_commit        (fifo_commit),
        .write_line          (fifo_line),
        .write_settings_flag (fifo_settings_flag),
        .write_scan_step     (fifo_scan_step),
        .write_filled        (fifo_filled),
        .write_level         (fifo_level),
        .read_clk            (clk_core),
        .read_rst_n          (core_rst_n),
        .read_clear          (ingest_reset),
        .read_valid          (fifo_valid),
        .read_word           (fifo_word),
        .read_pop            (fifo_pop)
    );

    // history and engine
    vfb_history u_history (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .clear        (engine_clear),
        .scan_en      (scan_en),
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
        .read_data    (read_data),
        .scan_ended   (scan_ended)
    );

    vfb_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .clear            (engine_clear),
        .scan_en          (scan_en),
        .run              (run),
        .grid_count       (grid_count),
        .det_thresh       (det_thresh),
        .grid_write       (grid_write),
        .grid_write_index (grid_write_index),
        .grid_write_data  (grid_write_data),
        .grid_read_index  (grid_read_index),
        .grid_read_data   (grid_read_data),
        .busy             (busy),
        .grid_error       (grid_error),
        .pass_done        (pass_done),
        .pass_cycles      (pass_cycles),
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
        .read_data        (read_data),
        .record_valid     (record_valid),
        .record           (record),
        .record_ready     (record_ready)
    );

    // detection port
    vfb_det_out u_det_out (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .clear        (detection_reset),
        .scan_en      (scan_en),
        .det_clk      (clk_det),
        .det_phase    (det_divider),
        .det_rst_n    (det_rst_n),
        .record_valid (record_valid),
        .record       (record),
        .record_ready (record_ready),
        .record_taken (record_taken),
        .queue_full_wait (queue_full_wait),
        .det_data     (det_data),
        .det_valid    (det_valid),
        .det_last     (det_last),
        .det_ready    (det_ready)
    );

    // configuration
    vfb_spi_target u_spi_target (
        .clk              (clk_spi),
        .frame_rst_n      (spi_frame_rst_n),
        .rst_n            (rst_n),
        .mosi             (spi_mosi),
        .miso             (spi_miso),
        .address          (spi_address),
        .write_data       (spi_write_data),
        .write_toggle     (spi_write_toggle),
        .read_toggle      (spi_read_toggle),
        .read_data        (spi_read_data),
        .read_acknowledge (spi_read_acknowledge)
    );

    vfb_regs u_regs (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .spi_address          (spi_address),
        .spi_write_data       (spi_write_data),
        .spi_write_toggle     (spi_write_toggle),
        .spi_read_toggle      (spi_read_toggle),
        .spi_read_data        (spi_read_data),
        .spi_read_acknowledge (spi_read_acknowledge),
        .run                  (run),
        .engine_clear         (engine_clear),
        .grid_count           (grid_count),
        .det_thresh           (det_thresh),
        .grid_write           (grid_write),
        .grid_write_index     (grid_write_index),
        .grid_write_data      (grid_write_data),
        .grid_read_index      (grid_read_index),
        .grid_read_data       (grid_read_data),
        .busy                 (busy),
        .grid_error           (grid_error),
        .pass_done            (pass_done),
        .pass_cycles          (pass_cycles),
        .slots_valid          (slots_valid),
        .scan_ended           (scan_ended),
        .ingest_reset         (ingest_reset),
        .settings_hold        (settings_hold),
        .settings_request     (settings_request),
        .settings_acknowledge (settings_acknowledge),
        .dropped_toggle       (dropped_toggle),
        .short_toggle         (short_toggle),
        .detection_reset      (detection_reset),
        .record_taken         (record_taken),
        .queue_full_wait      (queue_full_wait),
        .irq                  (irq)
    );

    // the chains are stitched in the layout, which connects their last registers to the gates' inputs
    vfb_scan_hold u_scan_hold (
        .test_mode (test_mode),
        .chain_end (4'b0000),
        .scan_out  (scan_out)
    );

endmodule
