module vfb_history (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear,
    input  logic              scan_en,

    input  logic              fifo_valid,
    input  logic [76:0]       fifo_word,
    output logic              fifo_pop,

    output logic              line_ready,
    output logic [7:0]        line_number,
    output logic [2:0]        newest_slot,
    output logic              slots_valid,
    output logic [4:0]        scan_number,
    output logic [3:0][63:0]  line_words,
    input  logic              line_take,
    input  logic [3:0]        word_release,
    input  logic              pass_active,

    input  logic [11:0]       read_enable,
    input  logic [11:0][8:0]  read_address,
    output logic [11:0][63:0] read_data,

    output logic              scan_ended
);

    typedef enum logic [1:0] {
        DISCARD,
        WRITE,
        FINISH,
        ROTATE
    } state_t;

    state_t state;

    logic        word_valid;
    logic        word_scan_start;
    logic        word_clears;
    logic [7:0]  word_line;
    logic [1:0]  word_index;
    logic [63:0] word_data;
    logic        word_data_clk;

    logic [8:0]  next_line;
    logic        fill_half;
    logic        scan_open;
    logic [5:0]  slot_valid;
    logic [5:0]  newest_onehot;
    logic [2:0]  rotated_slot;

    logic [3:0]  held;
    logic [11:0] write_bank;
    logic [8:0]  write_address;
    logic [63:0] write_data;
    logic        write_data_clk;

    logic        consume;
    logic        store;
    logic        fill;
    logic        fill_last;
    logic        store_last;
    logic        rotate;
    logic [3:0]  store_word;
    logic [11:0] newest_banks;
    logic [11:0] store_banks;

    // decisions
    always_comb begin
        consume = 1'b0;
        store = 1'b0;
        fill = 1'b0;
        case (state)
            DISCARD: begin
                consume = word_valid && !word_scan_start;
            end
            WRITE: begin
                if (word_valid && !word_scan_start) begin
                    if (next_line[8]) begin
                        consume = 1'b1;
                    end else if (next_line[7:0] < word_line) begin
                        fill = 1'b1;
                    end else if (!held[word_index]) begin
                        consume = 1'b1;
                        store = 1'b1;
                    end
                end
            end
            FINISH: begin
                fill = 1'b1;
            end
            default: begin
            end
        endcase
    end

    // the new scan overwrites the slot that the last pass of the old scan reads as age 5
    assign rotate = state == ROTATE && !pass_active && !line_ready && !line_take;

    assign fill_last = fill && fill_half && next_line[7:0] == 8'd255;
    assign store_last = store && word_index == 2'd3 && word_line == 8'd255;
    assign rotated_slot = newest_slot == 3'd5 ? 3'd0 : newest_slot + 3'd1;

    // the engine reset holds the word register empty while the ingest keeps writing, so the history pops
    // every word that arrives and the clear branch below throws it away
    assign fifo_pop = fifo_valid && (clear || !word_valid || consume);

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot_decode
        assign newest_onehot[slot] = newest_slot == slot;
        assign newest_banks[2 * slot] = newest_onehot[slot];
        assign newest_banks[2 * slot + 1] = newest_onehot[slot];
        assign store_banks[2 * slot] = newest_onehot[slot] && !word_index[0];
        assign store_banks[2 * slot + 1] = newest_onehot[slot] && word_index[0];
    end

    assign slots_valid = &(slot_valid | newest_onehot);

    // input word register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_scan_start <= 1'b0;
            word_clears <= 1'b0;
            word_line <= '0;
            word_index <= '0;
        end else if (clear) begin
            word_valid <= 1'b0;
            word_scan_start <= 1'b0;
            word_clears <= 1'b0;
            word_line <= '0;
            word_index <= '0;
        end else if (fifo_pop) begin
            word_valid <= 1'b1;
            word_scan_start <= fifo_word[76] || fifo_word[75:74] != 2'd0;
            word_clears <= fifo_word[76] || fifo_word[75];
            word_line <= fifo_word[73:66];
            word_index <= fifo_word[65:64];
        end else if (consume) begin
            word_valid <= 1'b0;
        end else if (rotate) begin
            word_scan_start <= 1'b0;
        end
    end

    vfb_clock_gate u_word_data_gate (
        .clk       (clk),
        .enable    (fifo_pop),
        .scan_en   (scan_en),
        .gated_clk (word_data_clk)
    );

    always_ff @(posedge word_data_clk) begin
        word_data <= fifo_word[63:0];
    end

    // scan state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DISCARD;
            next_line <= '0;
            fill_half <= 1'b0;
            scan_open <= 1'b0;
            slot_valid <= '0;
            newest_slot <= '0;
            scan_number <= '0;
            scan_ended <= 1'b0;
        end else if (clear) begin
            state <= DISCARD;
            next_line <= '0;
            fill_half <= 1'b0;
            scan_open <= 1'b0;
            slot_valid <= '0;
            newest_slot <= '0;
            scan_number <= '0;
            scan_ended <= 1'b0;
        end else begin
            scan_ended <= fill_last || store_last;

            if (fill) begin
                fill_half <= !fill_half;
                if (fill_half) begin
                    next_line <= next_line + 9'd1;
                end
            end

            if (store && word_index == 2'd3) begin
                next_line <= {1'b0, word_line} + 9'd1;
            end

            if (fill_last || store_last) begin
                slot_valid <= slot_valid | newest_onehot;
            end

            case (state)
                DISCARD: begin
                    if (word_valid && word_scan_start) begin
                        state <= ROTATE;
                    end
                end
                WRITE: begin
                    if (word_valid && word_scan_start) begin
                        state <= next_line[8] ? ROTATE : FINISH;
                    end
                end
                FINISH: begin
                    if (fill_last) begin
                        state <= ROTATE;
                    end
                end
                ROTATE: begin
                    if (rotate) begin
                        state <= WRITE;
                        next_line <= '0;
                        fill_half <= 1'b0;
                        scan_open <= 1'b1;
                        newest_slot <= rotated_slot;
                        if (word_clears || !scan_open) begin
                            slot_valid <= '0;
                            scan_number <= '0;
                        end else begin
                            slot_valid[rotated_slot] <= 1'b0;
                            scan_number <= scan_number + 5'd1;
                        end
                    end
                end
                default: begin
                    state <= DISCARD;
                end
            endcase
        end
    end

    // newest-line register
    for (genvar index = 0; index < 4; index++) begin : g_line_word
        logic        word_clk;
        logic [63:0] word;

        assign store_word[index] = store && word_index == index;

        vfb_clock_gate u_line_gate (
            .clk       (clk),
            .enable    (store_word[index]),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= word_data;
        end

        assign line_words[index] = word;
    end

    // words are held from the store of word 3 to their release, so a line that an ingest
    // reset cut short never blocks the next scan
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            line_ready <= 1'b0;
            line_number <= '0;
        end else if (clear) begin
            held <= '0;
            line_ready <= 1'b0;
            line_number <= '0;
        end else begin
            held <= (held & ~word_release) | {4{store_word[3]}};
            if (store_word[3]) begin
                line_ready <= 1'b1;
                line_number <= word_line;
            end else if (line_take) begin
                line_ready <= 1'b0;
            end
        end
    end

    // write request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= '0;
            write_address <= '0;
        end else if (clear) begin
            write_bank <= '0;
            write_address <= '0;
        end else if (store) begin
            write_bank <= store_banks;
            write_address <= {word_line, word_index[1]};
        end else if (fill) begin
            write_bank <= newest_banks;
            write_address <= {next_line[7:0], fill_half};
        end else begin
            write_bank <= '0;
        end
    end

    vfb_clock_gate u_write_data_gate (
        .clk       (clk),
        .enable    (store || fill),
        .scan_en   (scan_en),
        .gated_clk (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= word_data & {64{store}};
    end

    // banks
    for (genvar bank = 0; bank < 12; bank++) begin : g_bank
        logic       request_enable;
        logic [8:0] request_address;

        assign request_enable = write_bank[bank] || read_enable[bank];
        assign request_address = write_bank[bank] ? write_address : read_address[bank];

        vfb_bank u_bank (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .request_enable  (request_enable),
            .request_write   (write_bank[bank]),
            .request_address (request_address),
            .request_data    (write_data),
            .read_data       (read_data[bank])
        );
    end

    // only the newest slot is written and only older slots are read
    property no_bank_conflict;
        @(posedge clk) disable iff (!rst_n)
            (write_bank & read_enable) == 12'd0;
    endproperty

    assert property (no_bank_conflict);

endmodule
