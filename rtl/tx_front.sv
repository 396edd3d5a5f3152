// Transmit front end: sample register, gain, bias, clipping and clip counters.
module tx_front (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_valid,
    input  logic signed [15:0] sample_data,    // Q1.15
    input  logic signed [15:0] gain,           // Q2.14
    input  logic signed [15:0] bias,
    input  logic signed [15:0] clip_lo,
    input  logic signed [15:0] clip_hi,
    input  logic               clear_counts,
    output logic               clipped_valid,
    output logic signed [15:0] clipped,
    output logic [31:0]        low_count,
    output logic [31:0]        high_count
);

    logic               x_valid;
    logic signed [15:0] x;
    logic               product_valid;
    logic signed [23:0] product_high;   // x * gain[15:8]
    logic signed [23:0] product_low;    // x * gain[7:0]
    logic               scaled_valid;
    logic signed [15:0] scaled;
    logic               low_event;
    logic               high_event;

    // STAGE 1: SAMPLE REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
            x       <= '0;
        end else begin
            x_valid <= sample_valid;
            x       <= sample_data;
        end
    end

    // STAGE 2: GAIN
    // The product is split into two partial products here and summed at stage 3 to balance the two stages.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_high  <= '0;
            product_low   <= '0;
        end else begin
            product_valid <= x_valid;
            product_high  <= 24'(x * $signed(gain[15:8]));
            product_low   <= 24'(x * $signed({1'b0, gain[7:0]}));
        end
    end

    // STAGE 3: ROUND AND SATURATE TO Q1.15
    logic signed [31:0] product;
    logic signed [17:0] shifted;
    logic signed [15:0] scaled_next;

    assign product = 32'(product_high) * 32'sd256 + 32'(product_low);
    assign shifted = 18'((product + 32'sd8192) >>> 14);

    always_comb begin
        if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
            scaled_next = shifted[15:0];
        end else if (shifted[17]) begin
            scaled_next = 16'sh8000;
        end else begin
            scaled_next = 16'sh7FFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled       <= '0;
        end else begin
            scaled_valid <= product_valid;
            scaled       <= scaled_next;
        end
    end

    // STAGE 4: BIAS AND CLIP
    logic signed [16:0] biased_sum;
    logic signed [15:0] biased;
    logic               below_low;
    logic               above_high;
    logic signed [15:0] clipped_next;

    assign biased_sum = scaled + bias;

    always_comb begin
        if (biased_sum[16] == biased_sum[15]) begin
            biased = biased_sum[15:0];
        end else if (biased_sum[16]) begin
            biased = 16'sh8000;
        end else begin
            biased = 16'sh7FFF;
        end
    end

    // max(b, lo) > hi holds exactly when b > hi or lo > hi
    assign below_low  = biased < clip_lo;
    assign above_high = (biased > clip_hi) || (clip_lo > clip_hi);

    always_comb begin
        if (above_high) begin
            clipped_next = clip_hi;
        end else if (below_low) begin
            clipped_next = clip_lo;
        end else begin
            clipped_next = biased;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_valid <= 1'b0;
            clipped       <= '0;
            low_event     <= 1'b0;
            high_event    <= 1'b0;
        end else begin
            clipped_valid <= scaled_valid;
            clipped       <= clipped_next;
            low_event     <= scaled_valid && below_low;
            high_event    <= scaled_valid && above_high;
        end
    end

    // CLIP COUNTERS
    // The events are registered with the sample, so a counter moves one cycle after its sample leaves stage 4.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_count  <= '0;
            high_count <= '0;
        end else if (clear_counts) begin
            low_count  <= '0;
            high_count <= '0;
        end else begin
            if (low_event && low_count != '1) begin
                low_count <= low_count + 32'd1;
            end
            if (high_event && high_count != '1) begin
                high_count <= high_count + 32'd1;
            end
        end
    end

endmodule
