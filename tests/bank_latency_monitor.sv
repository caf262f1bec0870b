module bank_latency_monitor #(
    parameter int LANES = 4,
    parameter int BOUND = 5
) (
    input  logic                      clk,
    input  logic                      finish,

    input  logic [11:0]               read_enable,
    input  logic [11:0][8:0]          read_address,
    input  logic [2:0]                newest_slot,

    input  logic [11:0]               bank_enable,
    input  logic [11:0]               bank_write,
    input  logic [11:0][8:0]          bank_address,
    input  logic [11:0][63:0]         bank_write_data,

    input  logic [LANES-1:0][5:1][63:0] lane_input
);

    localparam int TIMEOUT = 16;

    typedef struct {
        int          bank;
        int          address;
        int          age;
        logic [63:0] marker;
        longint      start;
        int          lanes_seen;
        longint      last_arrival;
    } read_t;

    logic [63:0] image [12][512];
    bit          written [12][512];
    read_t       pending [$];

    longint      cycle = 0;
    int          bound = BOUND;
    int          worst [12];
    int          reads [12];
    int          faults = 0;
    int          high_word;

    function automatic string bank_name(input int bank);
        return $sformatf("%s%0d", bank % 2 ? "o" : "e", bank / 2);
    endfunction

    // markers carry 0xA5 in the top byte and their word of the line in bits 47 to 40
    function automatic bit is_marker(input logic [63:0] word);
        return !$isunknown(word) && word[63:56] == 8'hA5;
    endfunction

    function automatic int max(input int a, input int b);
        return a > b ? a : b;
    endfunction

    initial begin
        void'($value$plusargs("bound=%d", bound));
        for (int bank = 0; bank < 12; bank++) begin
            worst[bank] = -1;
            reads[bank] = 0;
        end
    end

    always @(negedge clk) begin
        cycle++;

        // bank writes, landing at the next rising edge
        for (int bank = 0; bank < 12; bank++) begin
            if (bank_enable[bank] === 1'b1 && bank_write[bank] === 1'b1) begin
                image[bank][bank_address[bank]] = bank_write_data[bank];
                written[bank][bank_address[bank]] = 1'b1;
            end
        end

        // reads that the S0 registers loaded at the last rising edge; with zero velocities the lanes see
        // only the higher word of each pair, which is the highest word read in the cycle
        high_word = -1;
        for (int bank = 0; bank < 12; bank++) begin
            if (read_enable[bank] === 1'b1 && written[bank][read_address[bank]]
                    && is_marker(image[bank][read_address[bank]])) begin
                high_word = max(high_word, int'(image[bank][read_address[bank]][47:40]));
            end
        end
        for (int bank = 0; bank < 12; bank++) begin
            if (read_enable[bank] === 1'b1 && written[bank][read_address[bank]]
                    && is_marker(image[bank][read_address[bank]])
                    && image[bank][read_address[bank]][47:40] == high_word) begin
                read_t read;
                read.bank = bank;
                read.address = read_address[bank];
                read.age = (newest_slot + 6 - bank / 2) % 6;
                read.marker = image[bank][read_address[bank]];
                read.start = cycle;
                read.lanes_seen = 0;
                read.last_arrival = 0;
                if (read.age == 0) begin
                    $error("bank %s read at address %0d while it holds the newest scan", bank_name(bank), read.address);
                    faults++;
                end else begin
                    pending.push_back(read);
                end
            end
        end

        // arrivals at the lane input registers of the read's age
        for (int index = pending.size() - 1; index >= 0; index--) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (!pending[index].lanes_seen[lane] && lane_input[lane][pending[index].age] === pending[index].marker) begin
                    pending[index].lanes_seen[lane] = 1'b1;
                    pending[index].last_arrival = cycle;
                end
            end
            if (pending[index].lanes_seen == (1 << LANES) - 1) begin
                int latency;
                int bank;
                latency = int'(pending[index].last_arrival - pending[index].start);
                bank = pending[index].bank;
                reads[bank]++;
                if (latency > worst[bank]) begin
                    worst[bank] = latency;
                end
                pending.delete(index);
            end else if (cycle - pending[index].start > TIMEOUT) begin
                $error("bank %s read of address %0d (age %0d) reached %0d of %0d lanes in %0d cycles",
                       bank_name(pending[index].bank), pending[index].address, pending[index].age,
                       $countones(pending[index].lanes_seen), LANES, TIMEOUT);
                faults++;
                pending.delete(index);
            end
        end
    end

    // summary
    always @(negedge clk) begin
        if (finish) begin
            int slowest;
            slowest = 0;
            for (int bank = 0; bank < 12; bank++) begin
                if (reads[bank] == 0) begin
                    $error("bank %s never reached a lane input", bank_name(bank));
                    faults++;
                end else begin
                    $display("bank %s latency %0d cycles, %0d reads", bank_name(bank), worst[bank], reads[bank]);
                    if (worst[bank] > bound) begin
                        $error("bank %s latency %0d cycles is above %0d", bank_name(bank), worst[bank], bound);
                        faults++;
                    end
                    if (worst[bank] > slowest) begin
                        slowest = worst[bank];
                    end
                end
            end
            if (faults == 0) begin
                $display("bank latency PASS: 12 banks, at most %0d cycles, bound %0d", slowest, bound);
                $finish;
            end else begin
                $fatal(1, "bank latency FAIL: %0d faults, bound %0d", faults, bound);
            end
        end
    end

endmodule
