`timescale 1ns/1ps

module bank_latency_chip_tb;

    localparam int LANES = 4;
    localparam int SCANS = 7;
    localparam real CLK_PERIOD = 8.474;
    localparam real VID_PERIOD = 25.0;
    localparam real SCK_PERIOD = 100.0;
    localparam int SCAN_SAMPLES = 480;

    logic       clk = 1'b0;
    logic       rst_n;
    logic       vid_clk = 1'b0;
    logic [7:0] vid_data = '0;
    logic       vid_valid = 1'b0;
    logic       vid_sos = 1'b0;
    logic       spi_sck = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       finish = 1'b0;

    logic [11:0]                 read_enable;
    logic [11:0][8:0]            read_address;
    logic [2:0]                  newest_slot;
    logic [11:0]                 bank_enable;
    logic [11:0]                 bank_write;
    logic [11:0][8:0]            bank_address;
    logic [11:0][63:0]           bank_write_data;
    logic [LANES-1:0][5:1][63:0] lane_input;

    always #(CLK_PERIOD / 2) clk = !clk;

    initial begin
        #3.1;
        forever #(VID_PERIOD / 2) vid_clk = !vid_clk;
    end

    neath_vfb u_chip (
        .clk       (clk),
        .rst_n     (rst_n),
        .vid_clk   (vid_clk),
        .vid_data  (vid_data),
        .vid_valid (vid_valid),
        .vid_sol   (vid_sos),
        .vid_sos   (vid_sos),
        .det_clk   (),
        .det_data  (),
        .det_valid (),
        .det_last  (),
        .det_ready (1'b1),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (),
        .irq       (),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'h0),
        .scan_out  ()
    );

    // probes, by register name in a netlist
`ifdef NETLIST
    `include "latency_probes.svh"
`else
    assign read_enable = u_chip.u_core.u_engine.read_enable;
    assign read_address = u_chip.u_core.u_engine.read_address;
    assign newest_slot = u_chip.u_core.u_history.newest_slot;

    for (genvar bank = 0; bank < 12; bank++) begin : g_bank_probe
        assign bank_enable[bank] = u_chip.u_core.u_history.g_bank[bank].u_bank.enable;
        assign bank_write[bank] = u_chip.u_core.u_history.g_bank[bank].u_bank.write;
        assign bank_address[bank] = u_chip.u_core.u_history.g_bank[bank].u_bank.address;
        assign bank_write_data[bank] = u_chip.u_core.u_history.g_bank[bank].u_bank.write_data;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe
        assign lane_input[lane] = u_chip.u_core.u_engine.g_lane[lane].u_lane.lane_input;
    end
`endif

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

    function automatic logic [63:0] marker(input int scan, input int word);
        return {8'hA5, 8'(scan), 8'(word), 8'h3C, 32'h0F1E_2D4B ^ {4{8'(scan * 4 + word + 1)}}};
    endfunction

    // SPI write in mode 0, most significant bit first
    task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
        logic [23:0] frame;
        frame = {1'b0, address, data};
        spi_cs_n = 1'b0;
        #(SCK_PERIOD);
        for (int index = 23; index >= 0; index--) begin
            spi_mosi = frame[index];
            #(SCK_PERIOD / 2);
            spi_sck = 1'b1;
            #(SCK_PERIOD / 2);
            spi_sck = 1'b0;
        end
        #(SCK_PERIOD / 2);
        spi_cs_n = 1'b1;
        #(SCK_PERIOD);
    endtask

    // line 0 of a scan, each cell quantized to the marker's two bits by the reset thresholds
    task automatic send_scan(input int scan);
        for (int sample = 0; sample < SCAN_SAMPLES; sample++) begin
            @(posedge vid_clk);
            #2;
            vid_valid = sample < 128;
            vid_sos = sample == 0;
            if (sample < 128) begin
                logic [63:0] word;
                word = marker(scan, sample / 32);
                case (word[2 * (sample % 32) +: 2])
                    2'd0: vid_data = 8'h00;
                    2'd1: vid_data = 8'h50;
                    2'd2: vid_data = 8'h90;
                    default: vid_data = 8'hD0;
                endcase
            end else begin
                vid_data = 8'h00;
            end
        end
    endtask

    initial begin
        #1;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        #200;

        // a one-group grid of zero velocities, no records, run
        spi_write(7'h0A, 16'(LANES));
        spi_write(7'h0B, 16'h0000);
        for (int entry = 0; entry < LANES; entry++) begin
            spi_write(7'h0C, 16'h0000);
        end
        spi_write(7'h09, 16'h001F);
        spi_write(7'h01, 16'h0001);

        for (int scan = 0; scan < SCANS; scan++) begin
            send_scan(scan);
        end

        repeat (200) @(negedge clk);
        finish = 1'b1;
    end

endmodule
