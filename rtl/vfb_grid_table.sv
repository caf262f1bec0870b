module vfb_grid_table #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   write,
    input  logic [6:0]             write_index,
    input  logic [15:0]            write_data,
    input  logic [6:0]             read_index,
    output logic [15:0]            read_data,
    input  logic [LANES-1:0][6:0]  lane_index,
    output logic [LANES-1:0][15:0] lane_data
);

    logic [127:0][15:0] entry;

    // a clock gate on each entry replaces the hold multiplexers
    for (genvar e = 0; e < 128; e++) begin : g_entry
        logic        entry_write;
        logic        entry_clk;
        logic [15:0] value;

        assign entry_write = write && (write_index == 7'(e));

        vfb_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_data;
        end

        assign entry[e] = value;
    end

    // host read
    assign read_data = entry[read_index];

    // group fetch
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lane_data[l] = entry[lane_index[l]];
    end

endmodule
