module neath_vfb_tb;

    import vfb_model::*;
    import vfb_bench_pkg::*;
    import vfb_runs::*;

    wire det_clk;
    wire [15:0] det_data;
    wire det_valid;
    wire det_last;
    wire irq;
    wire [3:0] scan_out;
    wire spi_miso;

    // the simulator has no high-impedance state, so a weak pull-up makes a released pad read 1 and fail the
    // checks, which want 0 outside a read's data bits; the pad's push-pull 0 overrides it
    pullup (spi_miso);

    vfb_pins pins ();

    // copy the pins through the nonblocking region, because resets decoded from pad inputs
    // miss changes made through the interface
    logic clk;
    logic rst_n;
    logic vid_clk;
    logic [7:0] vid_data;
    logic vid_valid;
    logic vid_sol;
    logic vid_sos;
    logic spi_sck;
    logic spi_cs_n;
    logic spi_mosi;
    logic test_mode;
    logic scan_en;
    logic [3:0] scan_in;
    wire det_ready;
    bit start = 1'b0;

    always @(pins.rst_n or start) rst_n <= pins.rst_n;
    always @(pins.vid_data or start) vid_data <= pins.vid_data;
    always @(pins.vid_valid or start) vid_valid <= pins.vid_valid;
    always @(pins.vid_sol or start) vid_sol <= pins.vid_sol;
    always @(pins.vid_sos or start) vid_sos <= pins.vid_sos;
    always @(pins.spi_sck or start) spi_sck <= pins.spi_sck;
    always @(pins.spi_cs_n or start) spi_cs_n <= pins.spi_cs_n;
    always @(pins.spi_mosi or start) spi_mosi <= pins.spi_mosi;
    always @(pins.test_mode or start) test_mode <= pins.test_mode;
    always @(pins.scan_en or start) scan_en <= pins.scan_en;
    always @(pins.scan_in or start) scan_in <= pins.scan_in;
    always @(clk) pins.clk = clk;
    always @(vid_clk) pins.vid_clk = vid_clk;

    neath_vfb dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .vid_clk   (vid_clk),
        .vid_data  (vid_data),
        .vid_valid (vid_valid),
        .vid_sol   (vid_sol),
        .vid_sos   (vid_sos),
        .det_clk   (det_clk),
        .det_data  (det_data),
        .det_valid (det_valid),
        .det_last  (det_last),
        .det_ready (det_ready),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    vfb_det_sink u_sink (
        .det_clk   (det_clk),
        .det_data  (det_data),
        .det_valid (det_valid),
        .det_last  (det_last),
        .det_ready (det_ready)
    );

    string test_name;

    // read pad outputs through package variables, because copies into the interface never settle
    vfb_pin_probe u_probe (
        .spi_miso  (spi_miso),
        .det_clk   (det_clk),
        .det_valid (det_valid),
        .irq       (irq)
    );

    // clocks
    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
        clk = 1'b0;
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // vid_clk stops low
    initial begin
        vid_clk = 1'b0;
        #3.3;
        forever begin
            #12.5;
            if (vid_clk || !video_clock_stopped) vid_clk = ~vid_clk;
        end
    end

    // watchdog
    initial begin
        forever begin
            #10000.0;
            if ($realtime > time_limit) begin
                fail($sformatf("watchdog: %s still running after %0.0f ns, %0d records taken, %0d expected, %0d lines",
                               test_name, time_limit, sink.records, model.expected.size(), model.line_tag));
            end
        end
    end

    always @(posedge clk) begin
        if (irq_must_be_low && rst_n && irq !== 1'b0) fail("irq is set while no interrupt is enabled");
    end

    // spi_miso while deselected or in reset
    realtime deselect_time = 0.0;
    realtime reset_time = 0.0;

    always @(posedge spi_cs_n) deselect_time = $realtime;

    always @(negedge rst_n) reset_time = $realtime;

    task automatic check_miso_idle();
        if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b %0.3f ns after spi_cs_n rose, where it must be 0", spi_miso,
                           $realtime - deselect_time));
        end
        if (rst_n === 1'b0 && spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b %0.3f ns after rst_n fell, where it must be 0", spi_miso,
                           $realtime - reset_time));
        end
    endtask

    // judge each change 1 ps later, once the zero-delay updates of its time step have settled
    task automatic check_miso_settled();
        #0.001;
        check_miso_idle();
    endtask

    always @(spi_miso or spi_cs_n or spi_sck or rst_n) fork check_miso_settled(); join_none

    always @(negedge spi_cs_n) begin
        if (rst_n === 1'b1 && spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b as spi_cs_n falls, where it must be 0", spi_miso));
        end
    end

    initial begin
        forever begin
            #25.0;
            check_miso_idle();
        end
    end

    // scan_out while test_mode is 0
    task automatic check_scan_out(string event_name, realtime when);
        if (test_mode !== 1'b0) return;
        for (int chain = 0; chain < 4; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                fail($sformatf("scan_out[%0d] is %b at %0.3f ns, %s, while test_mode is 0", chain, scan_out[chain],
                               when, event_name));
            end
        end
    endtask

    // judged 1 ps later, like spi_miso
    task automatic check_scan_out_settled();
        realtime when;
        when = $realtime;
        #0.001;
        check_scan_out("after a change of scan_out", when);
    endtask

    always @(scan_out) fork check_scan_out_settled(); join_none

    always @(clk) check_scan_out(clk ? "at a rising edge of clk" : "at a falling edge of clk", $realtime);

    initial begin
        runs bench;
        int seed;
        int mix;
        pins.rst_n = 1'b0;
        pins.test_mode = 1'b0;
        pins.scan_en = 1'b0;
        pins.scan_in = 4'h0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        mix = seed;
        for (int i = 0; i < test_name.len(); i++) mix = mix * 31 + int'(test_name[i]);
        rng = new(mix);
        model = new();
        sink = new();
        bench = new(pins);

        // copy once more, because a write at time 0 can come before the copies wait
        start = 1'b1;
        note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));
        bench.run(test_name);
        note($sformatf("%0d records compared, %0d lost where allowed, %0d passes in the model", sink.records,
                       sink.skipped, model.passes));
        $display("BENCH PASS");
        $finish;
    end

endmodule
