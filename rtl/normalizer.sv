// Shared-exponent normalization of the 54 Gram sums, in place in gram.
module normalizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        pass_enable,    // normalize and solve
    input  logic        flush,

    // SUMS AS ACCUMULATE WRITES THEM
    input  logic        clear,
    input  logic        sum_valid,
    input  logic [47:0] sum_value,

    // PASS
    input  logic        start,
    input  logic [15:0] diag_load,
    input  logic [47:0] read_data,      // gram read register
    output logic        request,
    output logic        request_write,
    output logic [5:0]  request_addr,
    output logic [17:0] request_data,
    output logic        done,
    output logic [5:0]  exponent
);

    // PASS CLOCK
    // sum_bits stays on the engine clock, because align clears it and accumulate loads it.
    logic pass_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_enable),
        .test_enable (test_enable),
        .gated_clk   (pass_clk)
    );

    // LARGEST SUM
    // Every sum is non-negative, so the OR of all sums has the bit length of the largest.
    logic [47:0] sum_bits;

    always_ff @(posedge clk) begin
        if (clear)
            sum_bits <= '0;
        else if (sum_valid)
            sum_bits <= sum_bits | sum_value;
    end

    logic [5:0] length;

    always_comb begin
        length = 6'd0;
        for (int bit_index = 0; bit_index < 48; bit_index++)
            if (sum_bits[bit_index])
                length = 6'(bit_index + 1);
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n)
            exponent <= '0;
        else if (start)
            exponent <= length > 6'd16 ? length - 6'd16 : 6'd0;
    end

    // READ SCHEDULE
    // Reads go out on alternate cycles. A result is written five cycles after its read, so reads
    // and writes always fall on different cycles of the single port.
    logic       running;
    logic       read_turn;
    logic [5:0] read_entry;
    logic [3:0] row;
    logic [3:0] column;
    logic       issue;

    assign issue = running && read_turn;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            read_turn  <= 1'b0;
            read_entry <= '0;
            row        <= '0;
            column     <= '0;
        end else if (flush) begin
            running <= 1'b0;
        end else if (start) begin
            running    <= 1'b1;
            read_turn  <= 1'b1;
            read_entry <= '0;
            row        <= '0;
            column     <= '0;
        end else if (running) begin
            read_turn <= !read_turn;
            if (issue) begin
                read_entry <= read_entry + 6'd1;
                if (read_entry == 6'd53)
                    running <= 1'b0;
                if (column == row) begin
                    column <= '0;
                    row    <= row + 4'd1;
                end else begin
                    column <= column + 4'd1;
                end
            end
        end
    end

    // PIPELINE
    // Stage 0 is the read request, 2 the gram read register, 3 the shift, 4 the rounding.
    // rhu(E, e) is taken as ((2E >> e) + 1) >> 1, which needs only a narrow adder.
    logic [4:0]      stage_valid;
    logic [4:0][5:0] stage_addr;
    logic [4:0]      stage_diagonal;
    logic [48:0]     shifted;
    logic [18:0]     shifted_low;
    logic            shifted_high;
    logic [19:0]     rounded;
    logic [17:0]     scaled;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= '0;
        else if (flush)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[3:0], issue};
    end

    always_ff @(posedge pass_clk) begin
        stage_addr     <= {stage_addr[3:0], read_entry};
        stage_diagonal <= {stage_diagonal[3:0], row < 4'd9 && column == row};
    end

    assign shifted = {read_data, 1'b0} >> exponent;
    assign rounded = {1'b0, shifted_low} + 20'(exponent != 6'd0);

    always_ff @(posedge pass_clk) begin
        shifted_low  <= shifted[18:0];
        shifted_high <= shifted[48:19] != '0;
        scaled       <= shifted_high || rounded[19:18] != 2'd0 ? 18'h1FFFF : rounded[18:1];
    end

    // WRITE REQUEST
    // The diagonal load is taken once, when the pass starts, so that all nine diagonal entries get the same one.
    logic [15:0] load_taken;
    logic [18:0] loaded;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n)
            load_taken <= '0;
        else if (start)
            load_taken <= diag_load;
    end

    assign loaded        = {1'b0, scaled} + (stage_diagonal[4] ? {3'd0, load_taken} : 19'd0);
    assign request       = issue || stage_valid[4];
    assign request_write = stage_valid[4];
    assign request_addr  = stage_valid[4] ? stage_addr[4] : read_entry;
    assign request_data  = loaded > 19'h1FFFF ? 18'h1FFFF : loaded[17:0];

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= stage_valid[4] && stage_addr[4] == 6'd53 && !flush;
    end

endmodule
