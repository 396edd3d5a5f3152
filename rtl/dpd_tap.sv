// One predistorter tap: table index register, read register and interpolation.
module dpd_tap (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] sample,         // c[n-k], entering stage 5
    output logic [7:0]         table_index,    // stage 5, beside the page bit
    input  logic [31:0]        table_data,     // SRAM port A output, stage 6
    output logic signed [16:0] term            // stage 9
);

    logic [7:0]         fraction_5;
    logic [7:0]         fraction_6;
    logic [7:0]         fraction_7;
    logic [31:0]        read_data;
    logic signed [23:0] product;
    logic signed [15:0] value_8;

    // STAGE 5: INDEX AS OFFSET BINARY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_index <= '0;
            fraction_5  <= '0;
        end else begin
            table_index <= {~sample[15], sample[14:8]};
            fraction_5  <= sample[7:0];
        end
    end

    // STAGES 6 AND 7: SRAM READ, READ REGISTER AT THE PINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction_6 <= '0;
            fraction_7 <= '0;
            read_data  <= '0;
        end else begin
            fraction_6 <= fraction_5;
            fraction_7 <= fraction_6;
            read_data  <= table_data;
        end
    end

    // STAGE 8: SLOPE TIMES FRACTION
    logic signed [15:0] slope;

    assign slope = read_data[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
            value_8 <= '0;
        end else begin
            product <= 24'(slope * $signed({1'b0, fraction_7}));
            value_8 <= read_data[15:0];
        end
    end

    // STAGE 9: VALUE PLUS ROUNDED STEP
    logic signed [15:0] step;

    assign step = 16'((product + 24'sd128) >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term <= '0;
        end else begin
            term <= value_8 + step;
        end
    end

endmodule
