module vfb_scan_hold (
    input  logic       test_mode,
    input  logic [3:0] chain_end,
    output logic [3:0] scan_out
);

    for (genvar chain = 0; chain < 4; chain++) begin : g_chain
        (* keep *)
        sg13g2_and2_1 u_gate (
            .A (test_mode),
            .B (chain_end[chain]),
            .X (scan_out[chain])
        );
    end

endmodule
