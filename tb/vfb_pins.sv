interface vfb_pins;
    logic        clk;
    logic        rst_n;
    logic        vid_clk;
    logic [7:0]  vid_data;
    logic        vid_valid;
    logic        vid_sol;
    logic        vid_sos;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
endinterface
