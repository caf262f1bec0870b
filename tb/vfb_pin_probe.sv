module vfb_pin_probe (
    input wire spi_miso,
    input wire det_clk,
    input wire det_valid,
    input wire irq
);

    import vfb_bench_pkg::*;

    initial miso_pin = spi_miso;

    always @(spi_miso) miso_pin = spi_miso;

    always @(det_clk) det_clk_pin = det_clk;

    always @(det_valid) det_valid_pin = det_valid;

    always @(irq) irq_pin = irq;

endmodule
