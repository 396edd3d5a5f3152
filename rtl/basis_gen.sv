// Capture read stream to the align operands and the nine basis terms with the reference.
module basis_gen #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // STREAM STEP, registered with its read address
    input  logic                   step_valid,
    input  logic                   x_half,
    input  logic                   y_half,
    input  logic [31:0]            x_word,      // capture_x read data
    input  logic [31:0]            y_word,      // capture_y read data

    // ALIGN OPERANDS
    output logic [12:0]            align_x,
    output logic [LANES-1:0][12:0] align_y,

    // TERMS: u1, u2, u3 of taps 0, 1, 2, then xv
    output logic [9:0][16:0]       terms
);

    // READ DATA REGISTERS
    logic [1:0]  step_valid_q;
    logic [1:0]  x_half_q;
    logic [1:0]  y_half_q;
    logic [23:0] x_word_q;
    logic [23:0] y_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_valid_q <= '0;
        else
            step_valid_q <= {step_valid_q[0], step_valid};
    end

    always_ff @(posedge clk) begin
        x_half_q <= {x_half_q[0], x_half};
        y_half_q <= {y_half_q[0], y_half};
        x_word_q <= {x_word[27:16], x_word[11:0]};
        y_word_q <= {y_word[27:16], y_word[11:0]};
    end

    // SAMPLE SELECT
    logic        sample_valid;
    logic [11:0] x_sample;
    logic [11:0] y_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= step_valid_q[1];
    end

    always_ff @(posedge clk) begin
        x_sample <= x_half_q[1] ? x_word_q[23:12] : x_word_q[11:0];
        y_sample <= y_half_q[1] ? y_word_q[23:12] : y_word_q[11:0];
    end

    // ALIGN WINDOW
    // align_y[l] holds y[n + D0 + l] when align_x holds x[n] - 2048.
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            align_x <= {1'b0, x_sample} - 13'd2048;
            for (int lane = 0; lane < LANES - 1; lane++)
                align_y[lane] <= align_y[lane + 1];
            align_y[LANES-1] <= {1'b0, y_sample} - 13'd2048;
        end
    end

    // SQUARE
    // With u1 = y << 5, u2 = rhu(u1 * u1, 17) equals rhu(y * y, 7) and u3 = rhu(u2 * u1, 17) equals
    // rhu(u2 * y, 12), so both multipliers take the 12-bit sample. Each is split over two stages.
    logic [3:0]  power_valid;
    logic [17:0] square_low;
    logic [17:0] square_high;
    logic [24:0] square_sum;
    logic [11:0] y_square;
    logic [11:0] x_square;
    logic [16:0] u2;
    logic [11:0] y_product;
    logic [11:0] x_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            power_valid <= '0;
        else
            power_valid <= {power_valid[2:0], sample_valid};
    end

    always_ff @(posedge clk) begin
        square_low  <= y_sample * y_sample[5:0];
        square_high <= y_sample * y_sample[11:6];
        y_square    <= y_sample;
        x_square    <= x_sample;
    end

    assign square_sum = 25'(square_low) + {1'b0, square_high, 6'd0} + 25'd64;

    always_ff @(posedge clk) begin
        u2        <= square_sum[23:7];
        y_product <= y_square;
        x_product <= x_square;
    end

    // CUBE
    logic [22:0] cube_low;
    logic [22:0] cube_high;
    logic [29:0] cube_sum;
    logic [11:0] y_cube;
    logic [16:0] u2_cube;
    logic [11:0] x_cube;
    logic [11:0] y_tap;
    logic [16:0] u2_tap;
    logic [16:0] u3_tap;
    logic [11:0] x_tap;

    always_ff @(posedge clk) begin
        cube_low  <= u2 * y_product[5:0];
        cube_high <= u2 * y_product[11:6];
        y_cube    <= y_product;
        u2_cube   <= u2;
        x_cube    <= x_product;
    end

    assign cube_sum = 30'(cube_low) + {1'b0, cube_high, 6'd0} + 30'd2048;

    always_ff @(posedge clk) begin
        u3_tap <= cube_sum[28:12];
        y_tap  <= y_cube;
        u2_tap <= u2_cube;
        x_tap  <= x_cube;
    end

    // TAP DELAY LINE
    // Tap 0 is the last power stage itself; taps 1 and 2 shift with every valid step.
    logic [1:0][11:0] y_delayed;
    logic [1:0][16:0] u2_delayed;
    logic [1:0][16:0] u3_delayed;

    always_ff @(posedge clk) begin
        if (power_valid[3]) begin
            y_delayed  <= {y_delayed[0], y_tap};
            u2_delayed <= {u2_delayed[0], u2_tap};
            u3_delayed <= {u3_delayed[0], u3_tap};
        end
    end

    assign terms[0] = {y_tap, 5'd0};
    assign terms[1] = u2_tap;
    assign terms[2] = u3_tap;
    assign terms[3] = {y_delayed[0], 5'd0};
    assign terms[4] = u2_delayed[0];
    assign terms[5] = u3_delayed[0];
    assign terms[6] = {y_delayed[1], 5'd0};
    assign terms[7] = u2_delayed[1];
    assign terms[8] = u3_delayed[1];
    assign terms[9] = {x_tap, 5'd0};

endmodule
