module vfb_range_shift (
    input  logic [63:0] low_word,
    input  logic [63:0] high_word,
    input  logic [5:0]  offset,
    output logic [63:0] window
);

    // window cell i is pair cell 32 + i - offset, with offset 0 to 32
    assign window = offset[5] ? low_word : 64'(({high_word, low_word} << {offset[4:0], 1'b0}) >> 64);

endmodule
