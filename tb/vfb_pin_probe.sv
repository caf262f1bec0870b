module vfb_pin_probe (
    input wire spi_miso,
    input wire det_clk,
    input wire det_valid,
    input wire irq
);

    import vfb_bench_pkg::*;

    // copy every pin at time 0 and once it has settled, because a pin that starts at 0 and never
    // moves gives no event
    task automatic copy_pins();
        miso_pin = spi_miso;
        det_clk_pin = det_clk;
        det_valid_pin = det_valid;
        irq_pin = irq;
    endtask

    initial begin
        copy_pins();
        #0.001;
        copy_pins();
    end

    always @(spi_miso) miso_pin = spi_miso;

    always @(det_clk) det_clk_pin = det_clk;

    always @(det_valid) det_valid_pin = det_valid;

    always @(irq) irq_pin = irq;

endmodule
