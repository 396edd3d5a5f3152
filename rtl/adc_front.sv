// ADC front end: pin register, offset and gain correction, round and saturate.
module adc_front (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               adc_valid,
    input  logic [11:0]        adc_data,
    input  logic [11:0]        offset,
    input  logic signed [15:0] gain,        // Q2.14
    output logic               y_valid,
    output logic [11:0]        y_data
);

    logic               sample_valid;
    logic [11:0]        sample;
    logic               product_valid;
    logic signed [20:0] product_high;   // difference * gain[15:8]
    logic signed [21:0] product_low;    // difference * gain[7:0]

    // STAGE 1: PIN REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample       <= '0;
        end else begin
            sample_valid <= adc_valid;
            sample       <= adc_data;
        end
    end

    // STAGE 2: OFFSET AND GAIN
    // The product is split into two partial products here and summed at stage 3 to balance the two stages.
    logic signed [12:0] difference;

    assign difference = $signed({1'b0, sample}) - $signed({1'b0, offset});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_high  <= '0;
            product_low   <= '0;
        end else begin
            product_valid <= sample_valid;
            product_high  <= 21'(difference * $signed(gain[15:8]));
            product_low   <= 22'(difference * $signed({1'b0, gain[7:0]}));
        end
    end

    // STAGE 3: ROUND AND SATURATE TO 12 BITS UNSIGNED
    logic signed [28:0] product;
    logic signed [14:0] shifted;
    logic [11:0]        corrected;

    assign product = 29'(product_high) * 29'sd256 + 29'(product_low);
    assign shifted = 15'((product + 29'sd8192) >>> 14);

    always_comb begin
        if (shifted[14]) begin
            corrected = '0;
        end else if (shifted[13:12] != 2'b00) begin
            corrected = '1;
        end else begin
            corrected = shifted[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y_data  <= '0;
        end else begin
            y_valid <= product_valid;
            y_data  <= corrected;
        end
    end

endmodule
