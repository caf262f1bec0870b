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

    initial begin
        vid_clk = 1'b0;
        #3.3;
        forever #12.5 vid_clk = ~vid_clk;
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
