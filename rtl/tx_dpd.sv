// Predistorter back end: tap delay line, page select, tap sum, bypass and DAC register.
module tx_dpd (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clipped_valid,
    input  logic signed [15:0] clipped,
    input  logic               bypass_config,
    input  logic               active_page,
    input  logic [1:0]         page_valid,
    output logic [2:0][8:0]    table_address,   // port A of tables 0 to 2
    input  logic [2:0][31:0]   table_data,
    output logic               stage5_page,
    output logic               stage5_bypass,
    output logic               dac_valid,
    output logic [11:0]        dac_code
);

    logic signed [15:0] history_1;     // c[n-1]
    logic signed [15:0] history_2;     // c[n-2]
    logic [7:0]         index [3];
    logic signed [16:0] term [3];

    logic [9:5]         valid;
    logic [9:5]         bypass;
    logic signed [15:0] direct [5:9];

    // TAP DELAY LINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_1 <= '0;
            history_2 <= '0;
        end else if (clipped_valid) begin
            history_1 <= clipped;
            history_2 <= history_1;
        end
    end

    // STAGE 5: PAGE AND BYPASS DECISION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_page <= 1'b0;
            valid[5]    <= 1'b0;
            bypass[5]   <= 1'b1;
            direct[5]   <= '0;
        end else begin
            stage5_page <= active_page;
            valid[5]    <= clipped_valid;
            bypass[5]   <= bypass_config || !page_valid[active_page];
            direct[5]   <= clipped;
        end
    end

    assign stage5_bypass = bypass[5];

    // TAPS
    dpd_tap u_tap0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample      (clipped),
        .table_index (index[0]),
        .table_data  (table_data[0]),
        .term        (term[0])
    );

    dpd_tap u_tap1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample      (history_1),
        .table_index (index[1]),
        .table_data  (table_data[1]),
        .term        (term[1])
    );

    dpd_tap u_tap2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample      (history_2),
        .table_index (index[2]),
        .table_data  (table_data[2]),
        .term        (term[2])
    );

    // One page bit serves all three tables, so a swap always falls between two samples
    assign table_address[0] = {stage5_page, index[0]};
    assign table_address[1] = {stage5_page, index[1]};
    assign table_address[2] = {stage5_page, index[2]};

    // STAGES 6 TO 9: VALID, BYPASS AND SAMPLE ALONGSIDE THE TAPS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[9:6]  <= '0;
            bypass[9:6] <= '1;
            direct[6]   <= '0;
            direct[7]   <= '0;
            direct[8]   <= '0;
            direct[9]   <= '0;
        end else begin
            valid[9:6]  <= valid[8:5];
            bypass[9:6] <= bypass[8:5];
            direct[6]   <= direct[5];
            direct[7]   <= direct[6];
            direct[8]   <= direct[7];
            direct[9]   <= direct[8];
        end
    end

    // STAGE 10: TAP SUM OR BYPASS
    logic               sum_valid;
    logic signed [18:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum       <= '0;
        end else begin
            sum_valid <= valid[9];
            if (bypass[9]) begin
                sum <= 19'(direct[9]);
            end else begin
                sum <= 19'(term[0]) + 19'(term[1]) + 19'(term[2]);
            end
        end
    end

    // STAGE 11: ROUND AND SATURATE TO THE DAC RANGE
    logic signed [15:0] sum_shifted;
    logic [11:0]        code_next;
    logic               code_valid;
    logic [11:0]        code;

    assign sum_shifted = 16'((sum + 19'sd4) >>> 3);

    always_comb begin
        if (sum_shifted[15]) begin
            code_next = '0;
        end else if (sum_shifted[14:12] != 3'b000) begin
            code_next = '1;
        end else begin
            code_next = sum_shifted[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
            code       <= '0;
        end else begin
            code_valid <= sum_valid;
            code       <= code_next;
        end
    end

    // STAGE 12: DAC REGISTER
    // The code holds its last valid value while dac_valid is low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_code  <= '0;
        end else begin
            dac_valid <= code_valid;
            if (code_valid) begin
                dac_code <= code;
            end
        end
    end

endmodule
