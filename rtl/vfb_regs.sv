module vfb_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [6:0]  spi_address,
    input  logic [15:0] spi_write_data,
    input  logic        spi_write_toggle,
    input  logic        spi_read_toggle,
    output logic [15:0] spi_read_data,
    output logic        spi_read_acknowledge,

    output logic        run,
    output logic        engine_clear,
    output logic [7:0]  grid_count,
    output logic [4:0]  det_thresh,
    output logic        grid_write,
    output logic [6:0]  grid_write_index,
    output logic [15:0] grid_write_data,
    output logic [6:0]  grid_read_index,
    input  logic [15:0] grid_read_data,
    input  logic        busy,
    input  logic        grid_error,
    input  logic        pass_done,
    input  logic [15:0] pass_cycles,

    input  logic        slots_valid,
    input  logic        scan_ended,

    output logic        ingest_reset,
    output logic [55:0] settings_hold,
    output logic        settings_request,
    input  logic        settings_acknowledge,
    input  logic        dropped_toggle,
    input  logic        short_toggle,

    output logic        detection_reset,
    input  logic        record_taken,
    input  logic        queue_full_wait,

    output logic        irq
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CTRL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
    localparam logic [6:0] ADDRESS_WIN_AZ_START = 7'h05;
    localparam logic [6:0] ADDRESS_WIN_RG_START = 7'h06;
    localparam logic [6:0] ADDRESS_THRESH_LO = 7'h07;
    localparam logic [6:0] ADDRESS_THRESH_HI = 7'h08;
    localparam logic [6:0] ADDRESS_DET_THRESH = 7'h09;
    localparam logic [6:0] ADDRESS_GRID_COUNT = 7'h0A;
    localparam logic [6:0] ADDRESS_GRID_INDEX = 7'h0B;
    localparam logic [6:0] ADDRESS_GRID_DATA = 7'h0C;
    localparam logic [6:0] ADDRESS_REVISION = 7'h0F;
    localparam logic [6:0] ADDRESS_LINES_DROPPED = 7'h10;
    localparam logic [6:0] ADDRESS_SHORT_LINES = 7'h11;
    localparam logic [6:0] ADDRESS_RECORDS = 7'h12;
    localparam logic [6:0] ADDRESS_SCANS = 7'h13;
    localparam logic [6:0] ADDRESS_PASS_CYCLES = 7'h14;

    localparam logic [15:0] CHIP_ID = 16'h5646;
    localparam logic [7:0] PART_NUMBER = 8'h01;
    localparam logic [15:0] THRESH_LO_RESET = 16'h8040;
    localparam logic [7:0] THRESH_HI_RESET = 8'hC0;
    localparam logic [4:0] DET_THRESH_RESET = 5'd12;
    localparam logic [7:0] GRID_COUNT_RESET = 8'h80;

    localparam int IRQ_DROPPED = 0;
    localparam int IRQ_GRID_ERROR = 1;
    localparam int IRQ_REFUSED = 2;
    localparam int IRQ_SCAN_DONE = 3;
    localparam int IRQ_RECORD = 4;
    localparam int IRQ_QUEUE_FULL = 5;

    logic        write_sync;
    logic        write_seen;
    logic        write_strobe;
    logic        read_sync;
    logic        read_seen;
    logic        read_strobe;
    logic [15:0] read_value;
    logic [7:0]  revision;

    logic [15:0] win_az_start;
    logic [15:0] win_rg_start;
    logic [15:0] thresh_lo;
    logic [7:0]  thresh_hi;
    logic [6:0]  grid_index;
    logic [5:0]  irq_status;
    logic [5:0]  irq_enable;
    logic [5:0]  irq_set;
    logic        grid_error_seen;
    logic        refused_seen;

    logic [15:0] lines_dropped;
    logic [15:0] short_lines;
    logic [15:0] records;
    logic [15:0] scans;
    logic [15:0] pass_cycles_max;

    logic        acknowledge_sync;
    logic        settings_pending;
    logic        settings_write;
    logic        settings_busy;
    logic        settings_start;

    logic        dropped_sync;
    logic        dropped_seen;
    logic        dropped_event;
    logic        short_sync;
    logic        short_seen;
    logic        short_event;

    logic        write_ctrl;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_grid_count;
    logic        write_grid_index;
    logic        write_grid_data;
    logic        write_det_thresh;
    logic        clear_lines_dropped;
    logic        clear_short_lines;
    logic        clear_records;
    logic        clear_scans;
    logic        clear_pass_cycles;
    logic        grid_locked;
    logic        refused;

    logic        count_event;
    logic        configuration_clk;
    logic        settings_clk;
    logic        count_clk;
    logic        read_clk;

    // spi requests
    vfb_sync u_write_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (spi_write_toggle),
        .sync_out (write_sync)
    );

    vfb_sync u_read_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (spi_read_toggle),
        .sync_out (read_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            read_seen <= 1'b0;
        end else begin
            write_seen <= write_sync;
            read_seen <= read_sync;
        end
    end

    assign write_strobe = write_sync != write_seen;
    assign read_strobe = read_sync != read_seen;

    // write decode
    assign write_ctrl = write_strobe && spi_address == ADDRESS_CTRL;
    assign write_irq_status = write_strobe && spi_address == ADDRESS_IRQ_STATUS;
    assign write_irq_enable = write_strobe && spi_address == ADDRESS_IRQ_ENABLE;
    assign write_det_thresh = write_strobe && spi_address == ADDRESS_DET_THRESH;
    assign write_grid_count = write_strobe && spi_address == ADDRESS_GRID_COUNT;
    assign write_grid_index = write_strobe && spi_address == ADDRESS_GRID_INDEX;
    assign write_grid_data = write_strobe && spi_address == ADDRESS_GRID_DATA;
    assign clear_lines_dropped = write_strobe && spi_address == ADDRESS_LINES_DROPPED;
    assign clear_short_lines = write_strobe && spi_address == ADDRESS_SHORT_LINES;
    assign clear_records = write_strobe && spi_address == ADDRESS_RECORDS;
    assign clear_scans = write_strobe && spi_address == ADDRESS_SCANS;
    assign clear_pass_cycles = write_strobe && spi_address == ADDRESS_PASS_CYCLES;

    assign settings_write = write_strobe
                         && (spi_address == ADDRESS_WIN_AZ_START
                          || spi_address == ADDRESS_WIN_RG_START
                          || spi_address == ADDRESS_THRESH_LO
                          || spi_address == ADDRESS_THRESH_HI);

    // grid refusal
    assign grid_locked = run || busy;
    assign refused = (write_grid_data || write_grid_count) && grid_locked;
    assign grid_write = write_grid_data && !grid_locked;
    assign grid_write_index = grid_index;
    assign grid_write_data = spi_write_data;
    assign grid_read_index = grid_index;

    // configuration, which loads only on a write, and through reset as every gate does
    vfb_clock_gate u_configuration_gate (
        .clk       (clk),
        .enable    (write_strobe || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (configuration_clk)
    );

    always_ff @(posedge configuration_clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            engine_clear <= 1'b0;
            ingest_reset <= 1'b0;
            detection_reset <= 1'b0;
            irq_enable <= '0;
            win_az_start <= '0;
            win_rg_start <= '0;
            thresh_lo <= THRESH_LO_RESET;
            thresh_hi <= THRESH_HI_RESET;
            det_thresh <= DET_THRESH_RESET;
            grid_count <= GRID_COUNT_RESET;
            grid_index <= '0;
        end else begin
            if (write_ctrl) begin
                run <= spi_write_data[0];
                engine_clear <= spi_write_data[1];
                ingest_reset <= spi_write_data[2];
                detection_reset <= spi_write_data[3];
            end
            if (write_irq_enable) begin
                irq_enable <= spi_write_data[5:0];
            end
            if (write_strobe && spi_address == ADDRESS_WIN_AZ_START) begin
                win_az_start <= spi_write_data;
            end
            if (write_strobe && spi_address == ADDRESS_WIN_RG_START) begin
                win_rg_start <= spi_write_data;
            end
            if (write_strobe && spi_address == ADDRESS_THRESH_LO) begin
                thresh_lo <= spi_write_data;
            end
            if (write_strobe && spi_address == ADDRESS_THRESH_HI) begin
                thresh_hi <= spi_write_data[7:0];
            end
            if (write_det_thresh) begin
                det_thresh <= spi_write_data[4:0];
            end
            if (write_grid_count && !grid_locked) begin
                grid_count <= spi_write_data[7:0];
            end
            if (write_grid_index) begin
                grid_index <= spi_write_data[6:0];
            end else if (grid_write) begin
                grid_index <= grid_index + 7'd1;
            end
        end
    end

    // ingest settings handshake
    vfb_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (settings_acknowledge),
        .sync_out (acknowledge_sync)
    );

    // the ingest loads settings_hold while it is in reset and leaves it with its acknowledge at 0,
    // so through that reset the hold follows the registers and the request is held at 0
    // to avoid a second transfer that would mark a scan as having new settings
    assign settings_busy = settings_request != acknowledge_sync;
    assign settings_start = settings_pending && !settings_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_pending <= 1'b0;
            settings_request <= 1'b0;
        end else if (ingest_reset) begin
            settings_pending <= 1'b0;
            settings_request <= 1'b0;
        end else begin
            settings_pending <= settings_write || (settings_pending && !settings_start);
            if (settings_start) begin
                settings_request <= !settings_request;
            end
        end
    end

    vfb_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (ingest_reset || settings_start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_hold <= {16'h0000, 16'h0000, THRESH_HI_RESET, THRESH_LO_RESET};
        end else begin
            settings_hold <= {win_az_start, win_rg_start, thresh_hi, thresh_lo};
        end
    end

    // ingest events
    vfb_sync u_dropped_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (dropped_toggle),
        .sync_out (dropped_sync)
    );

    vfb_sync u_short_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (short_toggle),
        .sync_out (short_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_seen <= 1'b0;
            short_seen <= 1'b0;
        end else begin
            dropped_seen <= dropped_sync;
            short_seen <= short_sync;
        end
    end

    // the ingest reset returns both toggles to 0, which is no event
    assign dropped_event = dropped_sync != dropped_seen && !ingest_reset;
    assign short_event = short_sync != short_seen && !ingest_reset;

    // counters, which load only on a write or an event they count
    assign count_event = write_strobe || dropped_event || short_event || record_taken || scan_ended || pass_done;

    vfb_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_event || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_dropped <= '0;
            short_lines <= '0;
            records <= '0;
            scans <= '0;
            pass_cycles_max <= '0;
        end else begin
            if (clear_lines_dropped) begin
                lines_dropped <= '0;
            end else if (dropped_event && lines_dropped != 16'hFFFF) begin
                lines_dropped <= lines_dropped + 16'd1;
            end
            if (clear_short_lines) begin
                short_lines <= '0;
            end else if (short_event && short_lines != 16'hFFFF) begin
                short_lines <= short_lines + 16'd1;
            end
            if (clear_records) begin
                records <= '0;
            end else if (record_taken) begin
                records <= records + 16'd1;
            end
            if (clear_scans) begin
                scans <= '0;
            end else if (scan_ended) begin
                scans <= scans + 16'd1;
            end
            if (clear_pass_cycles) begin
                pass_cycles_max <= '0;
            end else if (pass_done && pass_cycles > pass_cycles_max) begin
                pass_cycles_max <= pass_cycles;
            end
        end
    end

    // status and interrupt
    assign irq_set[IRQ_DROPPED] = dropped_event;
    assign irq_set[IRQ_GRID_ERROR] = grid_error;
    assign irq_set[IRQ_REFUSED] = refused;
    assign irq_set[IRQ_SCAN_DONE] = scan_ended;
    assign irq_set[IRQ_RECORD] = record_taken;
    assign irq_set[IRQ_QUEUE_FULL] = queue_full_wait;

    // an event in the cycle of a clearing write stays set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            grid_error_seen <= 1'b0;
            refused_seen <= 1'b0;
            irq <= 1'b0;
        end else begin
            if (write_irq_status) begin
                irq_status <= (irq_status & ~spi_write_data[5:0]) | irq_set;
            end else begin
                irq_status <= irq_status | irq_set;
            end
            if (grid_error) begin
                grid_error_seen <= 1'b1;
            end
            if (refused) begin
                refused_seen <= 1'b1;
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    // reads
    vfb_revision #(
        .VALUE (8'h16)
    ) u_revision (
        .value (revision)
    );

    always_comb begin
        case (spi_address)
            ADDRESS_ID:            read_value = CHIP_ID;
            ADDRESS_CTRL:          read_value = {12'h000, detection_reset, ingest_reset, engine_clear, run};
            ADDRESS_STATUS:        read_value = {12'h000, refused_seen, grid_error_seen, slots_valid, busy};
            ADDRESS_IRQ_STATUS:    read_value = {10'h000, irq_status};
            ADDRESS_IRQ_ENABLE:    read_value = {10'h000, irq_enable};
            ADDRESS_WIN_AZ_START:  read_value = win_az_start;
            ADDRESS_WIN_RG_START:  read_value = win_rg_start;
            ADDRESS_THRESH_LO:     read_value = thresh_lo;
            ADDRESS_THRESH_HI:     read_value = {8'h00, thresh_hi};
            ADDRESS_DET_THRESH:    read_value = {11'h000, det_thresh};
            ADDRESS_GRID_COUNT:    read_value = {8'h00, grid_count};
            ADDRESS_GRID_INDEX:    read_value = {9'h000, grid_index};
            ADDRESS_GRID_DATA:     read_value = grid_read_data;
            ADDRESS_REVISION:      read_value = {PART_NUMBER, revision};
            ADDRESS_LINES_DROPPED: read_value = lines_dropped;
            ADDRESS_SHORT_LINES:   read_value = short_lines;
            ADDRESS_RECORDS:       read_value = records;
            ADDRESS_SCANS:         read_value = scans;
            ADDRESS_PASS_CYCLES:   read_value = pass_cycles_max;
            default:               read_value = 16'h0000;
        endcase
    end

    vfb_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_strobe || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_read_data <= '0;
            spi_read_acknowledge <= 1'b0;
        end else begin
            spi_read_data <= read_value;
            spi_read_acknowledge <= read_sync;
        end
    end

endmodule
