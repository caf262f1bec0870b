module vfb_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request_enable,
    input  logic        request_write,
    input  logic [8:0]  request_address,
    input  logic [63:0] request_data,
    output logic [63:0] read_data
);

    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic        write_data_clk;
    logic        read_pending;
    logic        read_data_clk;
    logic [63:0] sram_data;

    // address and control beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            write <= 1'b0;
            address <= '0;
        end else begin
            enable <= request_enable;
            write <= request_write;
            address <= request_address;
        end
    end

    vfb_clock_gate u_write_data_gate (
        .clk       (clk),
        .enable    (request_enable && request_write),
        .scan_en   (scan_en),
        .gated_clk (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= request_data;
    end

    vfb_sram u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (sram_data)
    );

    // the read register loads in the cycle after a read and holds otherwise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable && !write;
        end
    end

    vfb_clock_gate u_read_data_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= sram_data;
    end

endmodule
