module vfb_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // the tester drives every reset straight from the pin; a kit mux keeps synthesis from
    // folding rst_n into the output, which would reach every register without the synchronizer
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

endmodule
