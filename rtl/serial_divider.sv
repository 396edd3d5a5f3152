// Reciprocal of a pivot by restoring division, one quotient bit a cycle.
module serial_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clock_enable,  // solve
    input  logic        flush,
    input  logic        start,
    input  logic [17:0] pivot,
    output logic        done,
    output logic        bad,         // pivot at or below zero
    output logic [17:0] reciprocal,  // (floor(2**(16 + beta) / pivot) + 1) >> 1
    output logic [4:0]  beta         // bitlen(pivot)
);

    // DIVIDER CLOCK
    logic divide_clk;

    clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (divide_clk)
    );

    // NORMALIZE
    // With the pivot shifted up to 17 bits (divisor), the quotient 2**(16 + beta) / pivot equals
    // 2**33 / divisor, so every division runs the same 18 steps from a partial remainder of 2**16.
    logic [4:0]  length;
    logic [16:0] normalized;

    always_comb begin
        length = 5'd0;
        for (int bit_index = 0; bit_index < 17; bit_index++)
            if (pivot[bit_index])
                length = 5'(bit_index + 1);
        normalized = pivot[16:0] << (5'd17 - length);
    end

    // QUOTIENT LOOP
    logic        running;
    logic        rounding;
    logic [4:0]  steps;
    logic [16:0] divisor;
    logic [17:0] remainder;
    logic [17:0] quotient;
    logic [17:0] difference;
    logic        fits;

    assign difference = remainder - {1'b0, divisor};
    assign fits       = remainder >= {1'b0, divisor};

    always_ff @(posedge divide_clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            rounding <= 1'b0;
            done     <= 1'b0;
            bad      <= 1'b0;
            steps    <= '0;
        end else begin
            done     <= rounding && !flush;
            rounding <= 1'b0;
            bad      <= 1'b0;
            if (flush) begin
                running <= 1'b0;
            end else if (start) begin
                running <= !pivot[17] && pivot != '0;
                bad     <= pivot[17] || pivot == '0;
                steps   <= 5'd17;
            end else if (running) begin
                steps <= steps - 5'd1;
                if (steps == 5'd0) begin
                    running  <= 1'b0;
                    rounding <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge divide_clk) begin
        if (start) begin
            divisor   <= normalized;
            remainder <= 18'h1_0000;
            beta      <= length;
        end else if (running) begin
            remainder <= {fits ? difference[16:0] : remainder[16:0], 1'b0};
            quotient  <= {quotient[16:0], fits};
        end
        if (rounding)
            reciprocal <= 18'(({1'b0, quotient} + 19'd1) >> 1);
    end

endmodule
