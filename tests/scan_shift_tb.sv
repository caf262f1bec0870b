`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;

    logic       clk = 1'b0;
    logic       rst_n;
    logic [3:0] scan_in = '0;
    wire  [3:0] scan_out;
    wire        spi_miso;

    `include "scan_chains.svh"

    neath_vfb u_chip (
        .clk       (clk),
        .rst_n     (rst_n),
        .vid_clk   (1'b0),
        .vid_data  (8'h00),
        .vid_valid (1'b0),
        .vid_sol   (1'b0),
        .vid_sos   (1'b0),
        .det_clk   (),
        .det_data  (),
        .det_valid (),
        .det_last  (),
        .det_ready (1'b0),
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // each chain gets its own random bits, then their complement, then zeros
    localparam int PERIODS = 3 * LONGEST;

    bit                      random_bits [4][LONGEST];
    bit [3:0][LONGEST-1:0]   model;
    int                      faults [4];
    int                      miso_faults;

    function automatic bit stream(input int chain, input int index);
        int length;
        length = LENGTH[chain];
        if (index < length) begin
            return random_bits[chain][index];
        end else if (index < 2 * length) begin
            return !random_bits[chain][index - length];
        end
        return 1'b0;
    endfunction

    task automatic report(input int chain, input string message);
        if (faults[chain] < 10) begin
            $error("scan chain %0d: %s", chain, message);
        end
        faults[chain]++;
    endtask

    // the chain file's order and edges; a falling-edge register passes its bit on within the period
    task automatic shift_model(input bit falling_edge);
        for (int chain = 0; chain < 4; chain++) begin
            logic [LONGEST-1:0] moved;
            logic [LONGEST-1:0] edge_mask;
            moved = {model[chain][LONGEST-2:0], scan_in[chain]};
            edge_mask = falling_edge ? FALLING[chain] : ~FALLING[chain];
            model[chain] = (moved & edge_mask) | (model[chain] & ~edge_mask);
        end
    endtask

    task automatic check_loaded(input int chain, input int periods);
        for (int position = 0; position < LENGTH[chain]; position++) begin
            if (state[chain][position] !== model[chain][position]) begin
                report(chain, $sformatf("position %0d holds %b after %0d shifts, %b expected",
                                        position, state[chain][position], periods, model[chain][position]));
            end
        end
    endtask

    initial begin
        int seed;
        int total;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model = '0;
        total = LISTED_FAULTS;
        miso_faults = 0;
        for (int chain = 0; chain < 4; chain++) begin
            faults[chain] = 0;
            for (int index = 0; index < LONGEST; index++) begin
                random_bits[chain][index] = 1'($urandom);
            end
        end

        // falling-edge registers only at the scan-in end
        for (int chain = 0; chain < 4; chain++) begin
            int leading;
            leading = 0;
            while (leading < LENGTH[chain] && FALLING[chain][leading]) begin
                leading++;
            end
            for (int position = leading; position < LENGTH[chain]; position++) begin
                if (FALLING[chain][position]) begin
                    report(chain, $sformatf("falling-edge register at position %0d follows a rising-edge one", position));
                end
            end
            $display("scan chain %0d: %0d registers, %0d falling-edge at the scan-in end, unloads after %0d shifts",
                     chain, LENGTH[chain], leading, LENGTH[chain] - (leading > 0 && leading < LENGTH[chain] ? 1 : 0));
        end

        // reset with the clock stopped, as the tester does
        #1;
        rst_n = 1'b0;
        #(PERIOD);
        rst_n = 1'b1;
        #(PERIOD);

        for (int period = 0; period < PERIODS; period++) begin
            clk = 1'b1;
            shift_model(1'b0);
            #1;
            for (int chain = 0; chain < 4; chain++) begin
                if (period == LENGTH[chain] || period == 2 * LENGTH[chain]) begin
                    check_loaded(chain, period);
                end
            end
            #4;
            for (int chain = 0; chain < 4; chain++) begin
                scan_in[chain] = stream(chain, period);
            end
            #(PERIOD / 2 - 5);
            clk = 1'b0;
            shift_model(1'b1);
            #(PERIOD / 4);
            for (int chain = 0; chain < 4; chain++) begin
                if (period >= LENGTH[chain] && scan_out[chain] !== model[chain][LENGTH[chain] - 1]) begin
                    report(chain, $sformatf("scan_out is %b at period %0d, %b expected",
                                            scan_out[chain], period, model[chain][LENGTH[chain] - 1]));
                end
            end
            if (spi_miso !== model[MISO_CHAIN][0]) begin
                if (miso_faults < 10) begin
                    $error("scan spi_miso: %b at period %0d, %b expected, chain %0d position 0 holds %b",
                           spi_miso, period, model[MISO_CHAIN][0], MISO_CHAIN, state[MISO_CHAIN][0]);
                end
                miso_faults++;
            end
            #(PERIOD / 4);
        end

        if (LISTED_FAULTS != 0) begin
            $error("%0d registers of the netlist are not scan registers, missing from the chain file or listed twice", LISTED_FAULTS);
        end
        for (int chain = 0; chain < 4; chain++) begin
            $display("scan chain %0d: 2 loads checked in place, %0d bits unloaded, %0d faults",
                     chain, PERIODS - LENGTH[chain], faults[chain]);
            total += faults[chain];
        end
        $display("scan spi_miso: %0d shifts checked against chain %0d position 0, %0d faults", PERIODS, MISO_CHAIN, miso_faults);
        total += miso_faults;
        if (total == 0) begin
            $display("scan shift PASS: 4 chains, %0d registers", LENGTH[0] + LENGTH[1] + LENGTH[2] + LENGTH[3]);
            $finish;
        end
        $fatal(1, "scan shift FAIL: %0d faults", total);
    end

endmodule
