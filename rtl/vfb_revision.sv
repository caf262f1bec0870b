module vfb_revision #(
    parameter logic [7:0] VALUE = 8'h14
) (
    output logic [7:0] value
);

    // every bit has a high and a low tie cell side by side and takes one of them, so that a change to the
    // metal and via layers alone can move it to the other
    for (genvar index = 0; index < 8; index++) begin : g_bit
        logic high;
        logic low;

        (* keep *)
        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        (* keep *)
        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign value[index] = VALUE[index] ? high : low;
    end

endmodule
