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
    logic [LANES-1:0][4:0]  addr0_q;
    logic [LANES-1:0][4:0]  addr1_q;

    // READ ADDRESS REGISTERS
    always_ff @(posedge clk) begin
        addr0_q <= read_addr0;
        addr1_q <= read_addr1;
    end

    // READ MUXES
    // The read is a plain mux from the address register to the lane's operand register, with no bypass,
    // so a word written at the end of a cycle is seen by a read in the next cycle.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_data0[lane] = entry[addr0_q[lane]];
            read_data1[lane] = entry[addr1_q[lane]];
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
