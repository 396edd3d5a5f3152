// Working register file of the solver lanes, 32 words of 18 bits in flops.
module lane_regfile #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   test_enable,

    // READ PORTS, two per lane
    input  logic [LANES-1:0][4:0]  read_addr0,
    input  logic [LANES-1:0][4:0]  read_addr1,
    output logic [LANES-1:0][17:0] read_data0,
    output logic [LANES-1:0][17:0] read_data1,

    // WRITE PORTS, one per lane, from the lanes' result registers
    input  logic [LANES-1:0]       write_enable,
    input  logic [LANES-1:0][4:0]  write_addr,
    input  logic [LANES-1:0][17:0] write_data
);

    logic [31:0][17:0]      entry;
    logic [LANES-1:0][31:0] addr0_q;  // one-hot
    logic [LANES-1:0][31:0] addr1_q;  // one-hot

    // Bits 4:3 and 2:0 are compared apart, so synthesis shares their predecodes rather than building a 5-bit
    // compare for every entry.
    function automatic logic [31:0] decode(input logic [4:0] address);
        for (int index = 0; index < 32; index++)
            decode[index] = address[4:3] == 2'(index / 8) && address[2:0] == 3'(index % 8);
    endfunction

    function automatic logic [17:0] select(input logic [31:0] one_hot, input logic [31:0][17:0] words);
        select = '0;
        for (int index = 0; index < 32; index++)
            select = select | (words[index] & {18{one_hot[index]}});
    endfunction

    // READ ADDRESS REGISTERS
    // The address is decoded ahead of its register, so each stored bit selects one entry and drives only 18
    // AND-OR inputs after the clock edge.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            addr0_q[lane] <= decode(read_addr0[lane]);
            addr1_q[lane] <= decode(read_addr1[lane]);
        end
    end

    // READ SELECTION
    // Entries are selected only after the address register and with no bypass, so a word written at the end
    // of a cycle is seen by a read in the next cycle.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_data0[lane] = select(addr0_q[lane], entry);
            read_data1[lane] = select(addr1_q[lane], entry);
        end
    end

    // WRITE DECODE
    // The loop gives the highest lane the word when two lanes write one entry.
    logic [31:0]       entry_write;
    logic [31:0][17:0] entry_data;

    always_comb begin
        for (int index = 0; index < 32; index++) begin
            entry_write[index] = 1'b0;
            entry_data[index]  = write_data[0];
            for (int lane = 0; lane < LANES; lane++) begin
                if (write_enable[lane] && write_addr[lane] == 5'(index)) begin
                    entry_write[index] = 1'b1;
                    entry_data[index]  = write_data[lane];
                end
            end
        end
    end

    // ENTRIES
    // Each entry has its own gate and takes a clock edge only when it is written, so its flops load the
    // selected word with no hold path.
    for (genvar index = 0; index < 32; index++) begin : word
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[index]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[index] <= entry_data[index];
        end
    end

    // DOUBLE WRITE CHECK
    always_ff @(posedge clk) begin
        for (int first = 0; first < LANES; first++) begin
            for (int second = first + 1; second < LANES; second++) begin
                assert (!(write_enable[first] === 1'b1 && write_enable[second] === 1'b1 &&
                          write_addr[first] == write_addr[second]))
                    else $error("lanes %0d and %0d write entry %0d in one cycle",
                                first, second, write_addr[first]);
            end
        end
    end

endmodule
